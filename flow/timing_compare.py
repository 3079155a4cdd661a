# ============================================================================
# timing_compare.py  Flow's routed endpoint slacks against sign-off's
# ============================================================================

import argparse
import glob
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="folder of routed_timing.tcl's reports")
parser.add_argument("--signoff", required=True, help="sign-off output folder of the same layout")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--limit", type=float, default=0.1, help="largest difference in ns")
args = parser.parse_args()

SIDES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# flow report
# ----------------------------------------------------------------------------
def read_flow(path):
    ends = {"max": [], "min": []}
    totals = {}
    if not os.path.isfile(path):
        raise Unreadable(f"no flow report {path}")
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] in ("wns", "tns") and len(fields) == 3 and fields[1] in SIDES:
                    totals[(fields[0], fields[1])] = float(fields[2])
                    continue
                if fields[0] in SIDES and len(fields) == 4:
                    ends[fields[0]].append((fields[3], float(fields[2]), fields[1]))
                    continue
            except ValueError:
                pass
            raise Unreadable(f"{path}:{number}: line not understood: {line.strip()}")
    for side in SIDES:
        if not ends[side] or ("wns", side) not in totals:
            raise Unreadable(f"{path}: no {SIDES[side]} endpoints or WNS")
    return ends, totals


# ----------------------------------------------------------------------------
# sign-off facts
# ----------------------------------------------------------------------------
# sta.tsv holds one slack line per endpoint and clock group, with side, check
# role, port flag, slack in ns, endpoint and startpoint. The .rpt files hold
# a few full paths only.
def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    worst = {}
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off facts {path}")
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack" and len(fields) == 7 and fields[1] in SIDES:
                    name = fields[5]
                    slack = float(fields[4])
                    table = slacks[fields[1]]
                    table[name] = min(slack, table.get(name, slack))
                elif fields[0] == "worst" and len(fields) == 3 and fields[1] in SIDES:
                    worst[fields[1]] = float(fields[2])
                elif fields[0] in ("slack", "worst"):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: line not understood: {line.strip()}")
    for side in SIDES:
        if not slacks[side] or side not in worst:
            raise Unreadable(f"{path}: no {SIDES[side]} slacks")
    return slacks, worst


def total_negative(table):
    return sum(min(slack, 0.0) for slack in table.values())


# ----------------------------------------------------------------------------
# comparison
# ----------------------------------------------------------------------------
misses = []
largest = 0.0
print(f"flow {args.flow}")
print(f"sign-off {args.signoff}")
print("differences are flow minus sign-off, in ns, over the flow's worst endpoints")
print(f"{'mode':6s} {'corner':6s} {'check':5s} {'ends':>4s} {'WNS flow':>9s} {'sign-off':>9s} "
      f"{'TNS flow':>10s} {'sign-off':>10s} {'largest':>8s}  endpoint")
for mode in args.modes:
    for corner in args.corners:
        try:
            ends, totals = read_flow(os.path.join(args.flow, f"{mode}_{corner}.txt"))
            folders = sorted(glob.glob(os.path.join(args.signoff, "timing", mode, f"{corner}_*")))
            if len(folders) != 1:
                raise Unreadable(f"no single sign-off timing folder for {mode} {corner} "
                                 f"in {args.signoff}/timing/{mode}")
            slacks, worst = read_signoff(os.path.join(folders[0], "sta.tsv"))
        except Unreadable as error:
            misses.append(f"{mode} {corner}: {error}")
            print(f"{mode:6s} {corner:6s} cannot compare: {error}")
            continue

        for side, check in SIDES.items():
            table = slacks[side]
            step = (0.0, "-")
            matched = 0
            for name, slack, role in ends[side]:
                if name not in table:
                    misses.append(f"{mode} {corner} {check}: flow endpoint {name} ({role}) not in sign-off")
                    continue
                difference = slack - table[name]
                matched += 1
                if matched == 1 or abs(difference) > abs(step[0]):
                    step = (difference, name)
                if abs(difference) > args.limit:
                    misses.append(f"{mode} {corner} {check}: {name} flow {slack:.4f} sign-off "
                                  f"{table[name]:.4f}, {difference:+.4f} ns")

            # Sign-off's own worst endpoints must stand in the flow's list, or
            # lie within the limit of its last slack, which bounds theirs.
            listed = {name for name, _, _ in ends[side]}
            last = max(slack for _, slack, _ in ends[side])
            for name, slack in sorted(table.items(), key=lambda item: item[1])[:len(ends[side])]:
                if name not in listed and slack < last - args.limit:
                    misses.append(f"{mode} {corner} {check}: sign-off endpoint {name} at {slack:.4f} "
                                  f"is not among the flow's worst, which end at {last:.4f}")

            largest = max(largest, abs(step[0]))
            print(f"{mode:6s} {corner:6s} {check:5s} {len(ends[side]):4d} "
                  f"{totals[('wns', side)]:9.4f} {worst[side]:9.4f} "
                  f"{totals.get(('tns', side), float('nan')):10.3f} {total_negative(table):10.3f} "
                  f"{step[0]:+8.4f}  {step[1]}")

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
for text in misses:
    print(f"FAIL: {text}")
sessions = len(args.modes) * len(args.corners)
if misses:
    print(f"CHECK timing_compare FAIL largest difference {largest:.4f} ns, limit {args.limit} ns, "
          f"{sessions} sessions, misses={len(misses)}")
    sys.exit(1)
print(f"CHECK timing_compare PASS largest difference {largest:.4f} ns, limit {args.limit} ns, {sessions} sessions")
