#!/usr/bin/env bash
# ============================================================================
# bist_status.sh  BIST status reads under synchroniser metastability
# ============================================================================
# Usage: bist_status.sh RTL_DIR OUT_DIR [CASE]...
# Each case runs one march with a stuck bit in ws5 and delays one status
# synchroniser's first stage by an edge: fail, done, busy or random.

set -uo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
rtl_dir=$1
out_dir=$2
shift 2
cases=("$@")
[[ ${#cases[@]} -gt 0 ]] || cases=(fail done busy random)

# With this seed the random case delays busy at the start, the ws5 result
# bit, and busy, fail and both reset bits at the march end.
random_seed=11

fail() {
    echo "CHECK bist_status FAIL $*"
    exit 1
}

[[ -f $rtl_dir/leola_mud.v ]] || fail "no RTL in $rtl_dir"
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
)
for file in "${models[@]}"; do
    [[ -f $file ]] || fail "no model $file"
done

# ----------------------------------------------------------------------------
# compile
# ----------------------------------------------------------------------------
# The SRAM models are read in their functional form, as in the reset check.
if ! iverilog -g2012 -DFUNCTIONAL -s bist_status_tb -o "$out_dir/bist_status.vvp" \
        "$here/bist_status_tb.v" "$rtl_dir"/*.v "${models[@]}" > "$out_dir/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out_dir/compile.log" | head -20
    fail "Icarus cannot compile $rtl_dir, see $out_dir/compile.log"
fi

# ----------------------------------------------------------------------------
# one march a case
# ----------------------------------------------------------------------------
failed=0
for case in "${cases[@]}"; do
    log=$out_dir/$case.log
    timeout 600 vvp -n "$out_dir/bist_status.vvp" +case="$case" +seed=$random_seed > "$log" 2>&1
    grep -E '^(delay|mismatch|case|BISTSTATUS)' "$log"
    if grep -qE 'ERROR|error' "$log"; then
        echo "BISTSTATUS FAIL simulator error in $log"
        failed=$((failed + 1))
    elif ! grep -q '^BISTSTATUS PASS' "$log"; then
        failed=$((failed + 1))
    fi
done

summary="cases=${#cases[@]} failed=$failed time=$(( $(date +%s) - start ))s"
[[ $failed -eq 0 ]] || fail "$summary, see $out_dir"
echo "CHECK bist_status PASS $summary"
