#!/usr/bin/env bash
# ============================================================================
# reset_x.sh  Four-state reset simulation of the netlist in Icarus
# ============================================================================
# Usage: reset_x.sh NETLIST OUT_DIR

set -uo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
netlist=$1
out_dir=$2

fail() {
    echo "CHECK reset_x FAIL $*"
    exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"
command -v iverilog > /dev/null || fail "no iverilog"
mkdir -p "$out_dir"
start=$(date +%s)

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$here/netsim/physical.v"
)
for file in "${models[@]}"; do
    [[ -f $file ]] || fail "no model $file"
done

# ----------------------------------------------------------------------------
# netlist copy with clock-to-Q delays
# ----------------------------------------------------------------------------
# Every flop is wrapped so that its Q follows the kit's model 10 ps later,
# since with no delay at all Icarus lets a flop behind a deeper branch of a
# clock tree take the new value of a flop on a shallower one. netlist_prep.py
# writes the wrappers and says why a flop that makes a clock gets 20 ps.
python3 "$here/netsim/netlist_prep.py" --sim icarus --netlist "$netlist" --out "$out_dir/prep" \
    --kit "${models[0]}" --probes reset_x_tb.dut \
    --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
              "$kit/sg13g2_io/lib/sg13g2_io_dummy.lib" \
              "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib" \
              "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib" \
              "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib" \
    || fail "netlist not prepared"

# ----------------------------------------------------------------------------
# compile and run
# ----------------------------------------------------------------------------
# The SRAM models are read in their functional form, since their timing form
# takes every input through a timing check that Icarus does not drive.
if ! iverilog -g2012 -DFUNCTIONAL -o "$out_dir/reset_x.vvp" -I "$out_dir/prep" \
        "$here/reset_x_tb.v" "$out_dir/prep/netlist.v" "$out_dir/prep/delayed_cells.v" "${models[@]}" \
        > "$out_dir/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out_dir/compile.log" | head -20
    fail "Icarus cannot compile the netlist with the kit's models, see $out_dir/compile.log"
fi
vvp -n "$out_dir/reset_x.vvp" > "$out_dir/reset_x.log" 2>&1
grep -E '^(unknown|reset|RESETX)' "$out_dir/reset_x.log"

summary="time=$(( $(date +%s) - start ))s"
line=$(grep -E '^reset: ' "$out_dir/reset_x.log")
[[ -n $line ]] || fail "run did not end, see $out_dir/reset_x.log"
signals=$(sed -E 's/.* ([0-9]+) signals.*/\1/' <<< "$line")
if ! grep -q '^RESETX PASS' "$out_dir/reset_x.log"; then
    fail "signals=$signals unknown=$(grep -c '^unknown' "$out_dir/reset_x.log") $summary"
fi
echo "CHECK reset_x PASS signals=$signals reset_ns=400 watched_ns=5000 $summary"
