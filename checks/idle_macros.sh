#!/usr/bin/env bash
# ============================================================================
# idle_macros.sh  Macro enables in the testbench's idle run
# ============================================================================
# Usage: idle_macros.sh NETLIST ODB|none BUILD_DIR OUT_DIR [PLUSARGS]
# Run from the project's root.

# The idle run tests the registers first, and its TAP_CMD write stores one
# tap word. The judged span therefore starts at the run's load_start_ns and
# holds the clocks alone, then chips on disabled channels, to the end of
# the run. Enables before it are printed but not judged.

set -uo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
netlist=$1
odb=$2
build_dir=$3
out_dir=$4
plusargs=${5:-+test=idle}

fail() {
    echo "CHECK idle_macros FAIL $*"
    exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"
if [[ $odb == none ]]; then
    odb=""
elif [[ ! -f $odb ]]; then
    fail "no database $odb"
fi
mkdir -p "$out_dir"
start=$(date +%s)

"$here/netsim/bench_build.sh" "$netlist" "$build_dir" $odb || fail "netlist simulation not built"
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") \
    || fail "no clock period in design.json"

# ----------------------------------------------------------------------------
# run
# ----------------------------------------------------------------------------
# Flops start at zero. A random start is left to the four-state reset check,
# since these cell models reset on an edge of the reset net, not on its level.
log=$out_dir/idle.log
# shellcheck disable=SC2086
"$build_dir/sim" $plusargs +period_ns="$period" > "$log" 2>&1
grep -E '^(WATCH|ENABLE|FIGURE|BENCH)' "$log" | head -40

grep -q '^WATCH end' "$log" || fail "run did not end, see $log"
from=$(awk '$1 == "FIGURE" && $2 == "load_start_ns" {print $3}' "$log")
[[ -n $from ]] || fail "run prints no load_start_ns, see $log"
to=$(awk '$1 == "WATCH" && $2 == "end" {print $3}' "$log")
pins=$(awk '$1 == "WATCH" && $2 == "start" {print $5}' "$log")

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
# A pin that is high when the span starts counts as well as one that rises
# in it. The count is of pins, not of cycles.
read -r before inside names < <(awk -v from="$from" '
    function span_start() {
        crossed = 1
        for (pin in state)
            if (state[pin] == "high")
                found[pin] = 1
    }
    $1 == "ENABLE" {
        if (!crossed && $3 >= from)
            span_start()
        state[$4] = $2
        if ($2 == "high" && crossed)
            found[$4] = 1
        else if ($2 == "high")
            before++
    }
    END {
        if (!crossed)
            span_start()
        count = 0
        list = ""
        for (pin in found) {
            count++
            list = list (list == "" ? "" : ",") pin
        }
        printf "%d %d %s\n", before, count, (list == "" ? "none" : list)
    }' "$log")

bench=$(grep -q '^BENCH PASS' "$log" && echo pass || echo fail)
summary="pins=$pins span=${from}-${to%.*}ns high=$inside before_span=$before bench=$bench time=$(( $(date +%s) - start ))s"
if [[ $inside -ne 0 ]]; then
    fail "$summary enabled=$names"
fi
if [[ $bench != pass ]]; then
    fail "$summary, the run is not a valid idle run, see $log"
fi
echo "CHECK idle_macros PASS $summary"
