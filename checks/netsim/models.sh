#!/usr/bin/env bash
# ============================================================================
# models.sh  Cell models for Verilator from the kit's Liberty
# ============================================================================
# Usage: models.sh OUT_DIR
# Writes OUT_DIR/cells.v (standard cells) and OUT_DIR/io.v (pad cells).

set -euo pipefail
out_dir=$1
stdcell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
io_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
io_dummy_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_dummy.lib

for lib in "$stdcell_lib" "$io_lib" "$io_dummy_lib"; do
    if [[ ! -f $lib ]]; then
        echo "MODELS FAIL no Liberty $lib"
        exit 1
    fi
done
mkdir -p "$out_dir"

# ----------------------------------------------------------------------------
# standard cells
# ----------------------------------------------------------------------------
# The clock gates have no function in the Liberty and are left out here,
# since cells_extra.v models them.
yosys -q -l "$out_dir/cells.log" -p "
    read_liberty -ignore_miss_func $stdcell_lib
    write_verilog -noattr $out_dir/cells.v
"

# ----------------------------------------------------------------------------
# pads
# ----------------------------------------------------------------------------
# Corner and filler cells exist only in the kit's dummy Liberty.
yosys -q -l "$out_dir/io.log" -p "
    read_liberty -ignore_miss_func $io_lib
    read_liberty -nooverwrite -ignore_miss_func $io_dummy_lib
    write_verilog -noattr $out_dir/io.v
"

# Only the pins of a cell are traced for activity. Its internal nets are
# hidden from the dump by the simulator's tracing_off comment, and so are a
# flop's clock and reset pins, with the rest of the clock network and the
# tie cells (netlist_prep.py).
awk '
    /^  (input|wire) (CLK|RESET_B|SET_B);$/ {
        print "  /* verilator tracing_off */"
        print
        print "  /* verilator tracing_on */"
        next
    }
    /^module / {
        delete ports
        internal = 0
        header = $0
        sub(/^[^(]*\(/, "", header)
        sub(/\);.*$/, "", header)
        count = split(header, names, /, */)
        for (i = 1; i <= count; i++)
            ports[names[i]] = 1
    }
    /^  (wire|reg) / && !internal {
        name = $NF
        sub(/;$/, "", name)
        if (!(name in ports)) {
            internal = 1
            print "  /* verilator tracing_off */"
        }
    }
    /^endmodule/ && internal {
        print "  /* verilator tracing_on */"
    }
    { print }
' "$out_dir/cells.v" > "$out_dir/cells.traced.v"
mv "$out_dir/cells.traced.v" "$out_dir/cells.v"

for cell in sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1 sg13g2_nand2_1 sg13g2_tiehi; do
    if ! grep -q "^module $cell(" "$out_dir/cells.v"; then
        echo "MODELS FAIL no model of $cell in $out_dir/cells.v"
        exit 1
    fi
done
for cell in sg13g2_IOPadIn sg13g2_IOPadOut16mA sg13g2_Corner sg13g2_IOPadVdd; do
    if ! grep -q "^module $cell(" "$out_dir/io.v"; then
        echo "MODELS FAIL no model of $cell in $out_dir/io.v"
        exit 1
    fi
done
echo "models: $(grep -c '^module' "$out_dir/cells.v") standard cells, $(grep -c '^module' "$out_dir/io.v") pad cells in $out_dir"
