# ============================================================================
# rc_compare.py  Estimated against extracted net capacitance
# ============================================================================

import argparse
import statistics
import sys


def totals(path):
    names = {}
    caps = {}
    unit = 1.0
    with open(path) as spef:
        section = None
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                caps[name] = float(fields[2]) * unit
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    return caps


parser = argparse.ArgumentParser()
parser.add_argument("--extracted", required=True)
parser.add_argument("--estimate", action="append", required=True)
parser.add_argument("--worst", type=int, default=200)
args = parser.parse_args()

extracted = totals(args.extracted)
worst = sorted(extracted, key=extracted.get, reverse=True)[:args.worst]
status = 0
for path in args.estimate:
    estimate = totals(path)
    ratios = [estimate[name] / extracted[name] for name in worst if name in estimate and extracted[name] > 0]
    missing = len(worst) - len(ratios)
    if not ratios:
        print(f"{path}: no net of the extraction found")
        status = 1
        continue
    within = sum(1 for ratio in ratios if abs(ratio - 1) <= 0.1)
    print(f"{path}: {len(ratios)} of the {len(worst)} largest extracted nets, estimate/extracted "
          f"median {statistics.median(ratios):.3f}, total {sum(estimate[n] for n in worst if n in estimate) / sum(extracted[n] for n in worst if n in estimate):.3f}, "
          f"{within} within 10%, {missing} not found")
sys.exit(status)
