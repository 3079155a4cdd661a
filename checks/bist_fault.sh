#!/usr/bin/env bash
# ============================================================================
# bist_fault.sh  Memory BIST on the netlist with stuck macro bits
# ============================================================================
# Usage: bist_fault.sh NETLIST OUT_DIR [FAULT:EXPECT]...
# Each case forces bit 5 of the data output of macro FAULT to 1 (none for a
# clean run) and expects BIST_RESULT to name exactly macro EXPECT.

set -uo pipefail
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
netlist=$1
out_dir=$2
shift 2
cases=("$@")
[[ ${#cases[@]} -gt 0 ]] || cases=(none:none fb0:fb0 ws5:ws5 tap1:tap1)

fail() {
    echo "CHECK bist_fault FAIL $*"
    exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"
mkdir -p "$out_dir"
start=$(date +%s)

# ----------------------------------------------------------------------------
# stuck-bit forces from the netlist
# ----------------------------------------------------------------------------
# The data output of each macro is found on its instance, bit 5 of B_DOUT for
# a frame buffer and of A_DOUT for the single-port macros. The order of the
# names is that of BIST_RESULT.
python3 - "$netlist" "$out_dir/bist_faults.vh" <<'PY' || fail "macro outputs not found in $netlist"
import re
import sys

netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist).read()
if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
    sys.exit("PREP a flat netlist with one module is needed")
order = ["fb0", "fb1"] + [f"ws{i}" for i in range(8)] + ["tap0", "tap1"]
bit = 5
found = {}
for match in re.finditer(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, pins = match.groups()
    key = re.search(r"u_(fb\d|ws\d|tap\d)/u_sram$", name.lstrip("\\"))
    if not key:
        continue
    pin = "B_DOUT" if cell.startswith("RM_IHPSG13_2P") else "A_DOUT"
    bus = re.search(r"\." + pin + r"\s*\(\s*\{(.*?)\}\s*\)", pins, re.S)
    if not bus:
        sys.exit(f"no {pin} bus on {name}")
    nets = [net.strip() for net in bus.group(1).split(",")]
    net = nets[len(nets) - 1 - bit]
    if not re.match(r"^(\\\S+|[A-Za-z_]\w*)$", net):
        sys.exit(f"{name} {pin}[{bit}] is on {net}, not a net")
    found[key.group(1)] = (name, net)
missing = [key for key in order if key not in found]
if missing:
    sys.exit("no macro " + " ".join(missing))
lines = ["task stick(input string name, output found);",
         "    begin",
         "        found = 1'b1;",
         "        case (name)"]
for key in order:
    name, net = found[key]
    lines.append(f'            "{key}": force dut.{net} = 1\'b1;')
    print(f"macro {key} {name.lstrip(chr(92))} bit {bit} on {net.lstrip(chr(92))}")
lines += ["            default: found = 1'b0;",
          "        endcase",
          "    end",
          "endtask",
          "",
          "function integer result_bit(input string name);",
          "    case (name)"]
for index, key in enumerate(order):
    lines.append(f'        "{key}": result_bit = {1 << index};')
lines += ["        default: result_bit = -1;",
          "    endcase",
          "endfunction"]
open(out, "w").write("\n".join(lines) + "\n")
PY

# ----------------------------------------------------------------------------
# build and run each case
# ----------------------------------------------------------------------------
"$here/netsim/verilate.sh" "$out_dir/build" "$netlist" bist_fault_tb.dut "+incdir+$out_dir" \
    "$here/bist_fault_tb.v" \
    || fail "netlist simulation not built"

failed=0
for case in "${cases[@]}"; do
    fault=${case%%:*}
    expect=${case#*:}
    log=$out_dir/$fault.$expect.log
    "$out_dir/build/sim" +fault="$fault" +expect="$expect" > "$log" 2>&1
    grep -E '^(fault|BISTFAULT)' "$log"
    if ! grep -q '^BISTFAULT PASS' "$log"; then
        failed=$((failed + 1))
    fi
done

summary="cases=${#cases[@]} failed=$failed time=$(( $(date +%s) - start ))s"
[[ $failed -eq 0 ]] || fail "$summary, see $out_dir"
echo "CHECK bist_fault PASS $summary"
