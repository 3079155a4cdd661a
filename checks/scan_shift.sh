#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation through every chain
# ============================================================================
# Usage: scan_shift.sh NETLIST ODB OUT_DIR

set -uo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
netlist=$1
odb=$2
out_dir=$3

fail() {
    echo "CHECK scan_shift FAIL $*"
    exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $odb ]] || fail "no database $odb"
mkdir -p "$out_dir"
start=$(date +%s)

# ----------------------------------------------------------------------------
# chains from the database
# ----------------------------------------------------------------------------
chains=$out_dir/chains.txt
SCAN_ODB=$odb SCAN_CHAINS=$chains openroad -no_init -exit "$here/netsim/scan_chains.tcl" \
    > "$out_dir/chains.log" 2>&1
status=$?
grep -E '^(chain|reset nets|CHAINS)' "$out_dir/chains.log"
if [[ $status -ne 0 ]] || ! grep -q '^CHAINS PASS' "$out_dir/chains.log"; then
    fail "chains not traced in $odb, see $out_dir/chains.log"
fi

plusargs=()
lengths=()
flops=0
for chain in 0 1 2 3; do
    read -r count cycles inverted < <(awk -v c="$chain" '$1 == "chain" && $2 == c {print $4, $8, $10}' "$chains")
    [[ -n ${cycles:-} ]] || fail "chain $chain missing from $chains"
    plusargs+=("+cycles$chain=$cycles" "+inverted$chain=$inverted")
    lengths+=("$cycles")
    flops=$((flops + count))
done

# Every watched reset net is read by its name in the netlist.
awk '
    $1 == "reset" { nets[count++] = $2 }
    END {
        printf "localparam RESETS = %d;\n", count
        printf "wire [RESETS-1:0] reset_nets;\n"
        for (i = 0; i < count; i++)
            printf "assign reset_nets[%d] = dut.\\%s ;\n", i, nets[i]
    }' "$chains" > "$out_dir/scan_resets.vh"

# ----------------------------------------------------------------------------
# build and shift
# ----------------------------------------------------------------------------
"$here/netsim/verilate.sh" "$out_dir/build" "$netlist" scan_shift_tb.dut "+incdir+$out_dir" \
    "$here/scan_shift_tb.v" \
    || fail "netlist simulation not built"
seed=7
"$out_dir/build/sim" "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$out_dir/shift.log" 2>&1
grep -E '^(chain|reset nets|SCAN)' "$out_dir/shift.log"

summary="chains=4 flops=$flops lengths=$(IFS=,; echo "${lengths[*]}") resets=$(grep -c '^reset ' "$chains") seed=$seed time=$(( $(date +%s) - start ))s"
if ! grep -q '^SCAN PASS' "$out_dir/shift.log"; then
    fail "$summary, see $out_dir/shift.log"
fi
echo "CHECK scan_shift PASS $summary"
