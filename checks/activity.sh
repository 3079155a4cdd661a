#!/usr/bin/env bash
# ============================================================================
# activity.sh  Switching activity of the netlist over each run's window
# ============================================================================
# Usage: activity.sh NETLIST ODB|none BUILD_DIR OUT_DIR RUNS_FILE
# Run from the project's root.

# The window of a run is known only from what the run prints, and the dump
# cannot be switched off again, so each run goes twice: once in full, which
# must pass, and once more with the dump from the window's start, ending
# just after the window.

set -uo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
netlist=$1
odb=$2
build_dir=$3
out_dir=$4
runs_file=$5
scope=leola_mud_tb/dut

fail() {
    echo "CHECK activity FAIL $*"
    exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"
if [[ $odb == none ]]; then
    odb=""
elif [[ ! -f $odb ]]; then
    fail "no database $odb"
fi
[[ -r $runs_file ]] || fail "no run list $runs_file"
mkdir -p "$out_dir"
start=$(date +%s)

"$here/netsim/bench_build.sh" "$netlist" "$build_dir" $odb || fail "netlist simulation not built"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") \
    || fail "no clock period in design.json"

# ----------------------------------------------------------------------------
# runs
# ----------------------------------------------------------------------------
failures=()
windows=()
while read -r name plusargs; do
    [[ -z $name || $name == \#* ]] && continue
    full=$out_dir/$name.full.log
    dump=$out_dir/$name.dump.log
    vcd=$out_dir/$name.vcd
    rm -f "$vcd" "$out_dir/$name.json"

    # shellcheck disable=SC2086
    "$build_dir/sim" $plusargs +period_ns="$period" > "$full" 2>&1
    if ! grep -q '^BENCH PASS' "$full"; then
        failures+=("$name: the bench does not pass on this netlist, see $full")
        continue
    fi
    from=$(awk '$1 == "FIGURE" && $2 == "load_start_ns" {print $3}' "$full")
    to=$(awk '$1 == "FIGURE" && $2 == "load_end_ns" {print $3}' "$full")
    if [[ -z $from || -z $to ]]; then
        failures+=("$name: the run prints no load_start_ns and load_end_ns; it needs both around its sustained window")
        continue
    fi
    if (( to <= from )); then
        failures+=("$name: window $from-$to ns is empty")
        continue
    fi

    # The dump runs two clock periods past the window, so that the file
    # holds a time stamp at or after its end.
    until_ns=$(python3 -c "print($to + 2 * $period)")
    # shellcheck disable=SC2086
    "$build_dir/sim" $plusargs +period_ns="$period" +dump_file="$vcd" +dump_from_ns="$from" \
        +dump_to_ns="$until_ns" > "$dump" 2>&1
    again=$(awk '$1 == "FIGURE" && $2 == "load_start_ns" {print $3}' "$dump")
    if ! grep -q '^WATCH dump to' "$dump" || [[ ! -s $vcd ]]; then
        failures+=("$name: no dump, see $dump")
        continue
    fi
    if [[ $again != "$from" ]]; then
        failures+=("$name: the dump run starts its window at '$again' ns, the full run at $from ns")
        continue
    fi

    # Pins left out of the dump come back as constants or as aliases of
    # their nets, except those on the clock network.
    if ! python3 "$here/netsim/vcd_pins.py" "$vcd" "$build_dir/prep/hidden_pins.txt" "$scope" > "$out_dir/$name.pins.log"; then
        cat "$out_dir/$name.pins.log"
        failures+=("$name: hidden pins not added to the dump")
        continue
    fi
    cat "$out_dir/$name.pins.log"

    # ------------------------------------------------------------------------
    # file check and description
    # ------------------------------------------------------------------------
    if ! python3 - "$vcd" "$from" "$to" "$scope" <<'PYTHON'
import re
import sys

path, start_ns, end_ns, scope = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
header = []
with open(path) as vcd:
    for line in vcd:
        header.append(line)
        if "$enddefinitions" in line:
            break
text = "".join(header)
match = re.search(r"\$timescale\s+(\d+)\s*([a-z]+)", text)
if not match:
    sys.exit(f"{path}: no timescale")
scale = int(match.group(1)) * units[match.group(2)]
scopes = []
paths = set()
for kind, name in re.findall(r"\$(scope\s+\w+\s+(\S+)|upscope)", text):
    if kind.startswith("scope"):
        scopes.append(name)
        paths.add("/".join(scopes))
    else:
        scopes.pop()
if scope not in paths:
    sys.exit(f"{path}: no scope {scope}")
cells = sum(1 for item in paths if item.startswith(scope + "/"))
with open(path, "rb") as vcd:
    vcd.seek(0, 2)
    size = vcd.tell()
    vcd.seek(max(0, size - (1 << 20)))
    stamps = re.findall(rb"^#(\d+)", vcd.read(), re.M)
first = re.search(r"^#(\d+)", open(path).read(1 << 26), re.M)
if not stamps or not first:
    sys.exit(f"{path}: no time stamps")
begin, end = int(first.group(1)) * scale, int(stamps[-1]) * scale
if begin > start_ns or end < end_ns:
    sys.exit(f"{path}: covers {begin:.0f}-{end:.0f} ns, not the window {start_ns:.0f}-{end_ns:.0f} ns")
print(f"{path}: {size / 1e6:.0f} MB, {cells} scopes under {scope}, {begin:.0f}-{end:.0f} ns")
PYTHON
    then
        failures+=("$name: the dump does not cover the window under $scope")
        continue
    fi

    python3 - "$out_dir/$name.json" <<PYTHON
import json
import sys

record = {
    "run": "$name",
    "plusargs": "$plusargs +period_ns=$period",
    "start_ns": $from,
    "end_ns": $to,
    "clock_period_ns": $period,
    "file": "$name.vcd",
    "format": "vcd",
    "scope": "$scope",
    "dumped_to_ns": $until_ns,
    "netlist": "$netlist",
    "database": "${odb:-none}",
}
with open(sys.argv[1], "w") as handle:
    json.dump(record, handle, indent=2)
    handle.write("\n")
PYTHON
    windows+=("$name=$from-$to")
    echo "activity: $name window $from-$to ns, $vcd"
done < "$runs_file"

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
for text in "${failures[@]}"; do
    echo "FAIL: $text"
done
list=$(IFS=' '; echo "${windows[*]:-none}")
summary="runs=${#windows[@]} $list format=vcd scope=$scope time=$(( $(date +%s) - start ))s"
if [[ ${#failures[@]} -ne 0 || ${#windows[@]} -eq 0 ]]; then
    fail "$summary misses=${#failures[@]}"
fi
echo "CHECK activity PASS $summary"
