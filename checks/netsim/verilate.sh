#!/usr/bin/env bash
# ============================================================================
# verilate.sh  Netlist simulation build with Verilator
# ============================================================================
# Usage: verilate.sh BUILD_DIR NETLIST TOP_PATH [--trace] [+incdir+DIR]... SOURCE...
# TOP_PATH is the hierarchical name of the netlist's top in the simulation,
# for the macro pin probes. Every module of the sources that no other
# instantiates is a top. With NETSIM_DB_NAMES set to a list of the layout
# database's instance names, every instance must be in it. A build whose
# inputs have not changed is reused.

set -euo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
build_dir=$(mkdir -p "$1" && cd "$1" && pwd)
netlist=$2
top_path=$3
shift 3
trace=()
if [[ ${1:-} == --trace ]]; then
    trace=(--trace-vcd --trace-underscore --trace-max-array 1)
    shift
fi
sources=()
include_args=()
for argument in "$@"; do
    if [[ $argument == +incdir+* ]]; then
        include_args+=("$argument")
    else
        sources+=("$argument")
    fi
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    "$kit/sg13g2_io/lib/sg13g2_io_dummy.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
)
sram=$kit/sg13g2_sram/verilog
libraries=(
    "$build_dir/models/cells.v"
    "$build_dir/models/io.v"
    "$build_dir/prep/delayed_cells.v"
    "$here/cells_extra.v"
    "$here/physical.v"
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

for file in "$netlist" "${sources[@]}"; do
    if [[ ! -f $file ]]; then
        echo "BUILD FAIL no file $file"
        exit 1
    fi
done
mkdir -p "$build_dir"

# ----------------------------------------------------------------------------
# models and netlist copy
# ----------------------------------------------------------------------------
"$here/models.sh" "$build_dir/models"
names=()
if [[ -n ${NETSIM_DB_NAMES:-} ]]; then
    names=(--db-names "$NETSIM_DB_NAMES")
fi
python3 "$here/netlist_prep.py" --sim verilator --netlist "$netlist" --out "$build_dir/prep" \
    --cells "$build_dir/models/cells.v" --liberty "${liberty[@]}" --probes "$top_path" "${names[@]}"
for file in "${libraries[@]}"; do
    if [[ ! -f $file ]]; then
        echo "BUILD FAIL no file $file"
        exit 1
    fi
done
sources+=("$build_dir/prep/netlist.v")
include_args+=("+incdir+$build_dir/prep")
for directory in $(for file in "${sources[@]}"; do dirname "$file"; done | sort -u); do
    include_args+=("+incdir+$directory")
done

# ----------------------------------------------------------------------------
# reuse
# ----------------------------------------------------------------------------
# The C++ is compiled without optimisation. It runs about six times slower,
# but builds in a minute instead of seven, and the longest run takes two.
flags=(--binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP
       --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "${trace[@]}")
included=()
for argument in "${include_args[@]}"; do
    for file in "${argument#+incdir+}"/*.vh "${argument#+incdir+}"/*.svh; do
        [[ -f $file ]] && included+=("$file")
    done
done
stamp=$( (echo "${flags[*]} ${include_args[*]}"; cat "${sources[@]}" "${libraries[@]}" "${included[@]}") \
    | sha256sum | cut -c1-16)
if [[ -x $build_dir/sim && -f $build_dir/stamp && $(cat "$build_dir/stamp") == "$stamp" ]]; then
    echo "build: $build_dir/sim is up to date"
    exit 0
fi
rm -f "$build_dir/sim" "$build_dir/stamp"

# ----------------------------------------------------------------------------
# build
# ----------------------------------------------------------------------------
library_args=()
for file in "${libraries[@]}"; do
    library_args+=(-v "$file")
done
start=$(date +%s)
if ! verilator "${flags[@]}" --Mdir "$build_dir/obj" -o "$build_dir/sim" \
        "${include_args[@]}" "${sources[@]}" "${library_args[@]}" > "$build_dir/build.log" 2>&1; then
    grep -E '^%Error' "$build_dir/build.log" | head -20
    echo "BUILD FAIL Verilator, see $build_dir/build.log"
    exit 1
fi
echo "$stamp" > "$build_dir/stamp"
echo "build: $build_dir/sim in $(( $(date +%s) - start )) s"
