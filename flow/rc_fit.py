# ============================================================================
# rc_fit.py  Per-layer wire RC fitted to an extraction
# ============================================================================

import argparse
import re
import sys

import numpy
import odb
import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--run", required=True)
args = parser.parse_args()

layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
cuts = ["Via1", "Via2", "Via3", "Via4"]

# ----------------------------------------------------------------------------
# routed length by layer and vias by cut, per net
# ----------------------------------------------------------------------------
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

wiring = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = dict.fromkeys(layers + ["Metal1"], 0.0)
    vias = dict.fromkeys(cuts + ["Cont"], 0)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            if last is not None and layer in lengths:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for box in via.getBoxes():
                cut = box.getTechLayer()
                if cut is not None and cut.getName() in vias:
                    vias[cut.getName()] += 1
            layer = decoder.getLayer().getName()
    wiring[net.getName()] = (lengths, vias)

# ----------------------------------------------------------------------------
# extracted totals per net
# ----------------------------------------------------------------------------
names = {}
totals = {}
resistance = {}
c_unit = 1.0
section = None
current = None
with open(args.spef) as spef:
    for line in spef:
        if line.startswith("*C_UNIT"):
            c_unit = float(line.split()[1])
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            fields = line.split()
            current = names.get(fields[1], fields[1]).replace("\\", "")
            totals[current] = float(fields[2]) * c_unit
            resistance[current] = 0.0
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
            section = None
        elif section == "map" and line.startswith("*"):
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]
        elif section == "res" and line.strip():
            resistance[current] += float(line.split()[3])

# ----------------------------------------------------------------------------
# least-squares fit over nets with wires
# ----------------------------------------------------------------------------
via_ohms = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "Cont": 22.0}
rows, caps, ress = [], [], []
for name, (lengths, vias) in wiring.items():
    if name not in totals:
        continue
    total = sum(lengths[layer] for layer in layers)
    if total < 20.0:
        continue
    rows.append([lengths[layer] for layer in layers])
    caps.append(totals[name])
    ress.append(resistance[name] - sum(via_ohms[cut] * vias[cut] for cut in vias))

matrix = numpy.array(rows)
cap_fit, _, _, _ = numpy.linalg.lstsq(matrix, numpy.array(caps), rcond=None)
res_fit, _, _, _ = numpy.linalg.lstsq(matrix, numpy.array(ress), rcond=None)
estimate = matrix @ cap_fit
error = numpy.abs(estimate - numpy.array(caps)) / numpy.array(caps)
worst = numpy.argsort(-numpy.array(caps))[:200]
print(f"nets fitted {len(rows)}")
for layer, c, r in zip(layers, cap_fit, res_fit):
    print(f"{layer:8s} {c * 1e3:8.4f} fF/um {r:8.4f} ohm/um")
print(f"capacitance error: median {numpy.median(error) * 100:.1f}%, "
      f"200 largest nets median {numpy.median(error[worst]) * 100:.1f}%, max {numpy.max(error[worst]) * 100:.1f}%")
length_total = matrix.sum(axis=0)
signal_c = float(length_total @ cap_fit / length_total.sum())
signal_r = float(length_total @ res_fit / length_total.sum())

if min(cap_fit) <= 0 or min(res_fit) <= 0:
    sys.exit("a fitted value is not positive; the fit is not usable")

with open(args.output, "w") as out:
    out.write("# " + "=" * 76 + "\n")
    out.write("# layer_rc.tcl  Wire RC per layer, fitted to sign-off's extraction\n")
    out.write("# " + "=" * 76 + "\n\n")
    out.write(f"# Generated by flow/rc_fit.py from run {args.run} ({len(rows)} nets of the nominal\n")
    out.write("# extraction). Resistance in kohm/um, capacitance in pF/um, vias as sign-off\n")
    out.write("# sets them. Sign-off scales capacitance by 1.12 at the slow corner and 0.88\n")
    out.write("# at the fast one, and so does each corner here.\n\n")
    out.write("# Metal1 carries pin shapes alone and takes Metal2's values.\n")
    out.write("set layer_rc_fit {\n")
    out.write(f"    Metal1 {{{res_fit[0] * 1e-3:.5E} {cap_fit[0]:.5E}}}\n")
    for layer, c, r in zip(layers, cap_fit, res_fit):
        out.write(f"    {layer} {{{r * 1e-3:.5E} {c:.5E}}}\n")
    out.write("}\n")
    out.write(f"set wire_rc_fit {{{signal_r * 1e-3:.5E} {signal_c:.5E}}}\n")
    out.write("set via_rc_fit {Via1 2.0E-02 Via2 2.0E-02 Via3 2.0E-02 Via4 2.0E-02 TopVia1 4.0E-03 TopVia2 2.2E-03}\n\n")
    out.write("set corner_scale [dict create slow 1.12 typ 1.0 fast 0.88]\n")
    out.write("set corner_names [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]\n")
    out.write("foreach corner [expr {[llength $corner_names] ? $corner_names : {{}}}] {\n")
    out.write("    set scale [expr {[dict exists $corner_scale $corner] ? [dict get $corner_scale $corner] : 1.0}]\n")
    out.write("    set target [expr {$corner eq {} ? {} : [list -corner $corner]}]\n")
    out.write("    dict for {layer values} $layer_rc_fit {\n")
    out.write("        lassign $values resistance capacitance\n")
    out.write("        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$target\n")
    out.write("    }\n")
    out.write("    lassign $wire_rc_fit resistance capacitance\n")
    out.write("    set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$target\n")
    out.write("    set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$target\n")
    out.write("    dict for {via resistance} $via_rc_fit {\n")
    out.write("        set_layer_rc -via $via -resistance $resistance {*}$target\n")
    out.write("    }\n")
    out.write("}\n")
