#!/usr/bin/env bash
# ============================================================================
# bench_build.sh  Testbench on a netlist, with macro probes and tracing
# ============================================================================
# Usage: bench_build.sh NETLIST BUILD_DIR [ODB]
# Run from the project's root. The bench files come from design.json, or
# from the file that BENCH_DESIGN names (the ECO's patched bench). With
# the layout database given, every instance of the netlist must be found in
# it under the same name.

set -euo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
netlist=$1
build_dir=$2
odb=${3:-}

bench_design=${BENCH_DESIGN:-design.json}
mapfile -t bench < <(python3 -c "
import json
for name in json.load(open('$bench_design'))['bench']['files']:
    print(name)")
[[ ${#bench[@]} -gt 0 ]] || { echo "BUILD FAIL no bench files in $bench_design"; exit 1; }

if [[ -n $odb ]]; then
    mkdir -p "$build_dir"
    if ! NAMES_ODB=$odb NAMES_OUT=$build_dir/db_names.txt openroad -no_init -exit "$here/db_names.tcl" \
            > "$build_dir/db_names.log" 2>&1; then
        grep NAMES "$build_dir/db_names.log"
        echo "BUILD FAIL instance names not read from $odb"
        exit 1
    fi
    export NETSIM_DB_NAMES=$build_dir/db_names.txt
fi

"$here/verilate.sh" "$build_dir" "$netlist" leola_mud_tb.dut --trace \
    "$here/trace.vlt" "${bench[@]}" "$here/bench_watch.v"
