# Gate on a long Metal2 wire

import os
import re

import pya

CELL = "sg13g2_inv_1"
PIN = "A"
WIDTH = 0.2
VIA = 0.19


# Read -rd settings
def setting(name, default=None):
    value = globals().get(name)
    if isinstance(value, str) and value:
        return value
    if default is None:
        raise SystemExit(f"antenna_long_wire: missing setting {name} (-rd {name}=...)")
    return default


OUTPUT = setting("output")
LENGTH = float(setting("length", "1000"))
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")

# Find the input pin's Metal1 shape and gate area in the kit's LEF
with open(os.path.join(KIT, "lef", "sg13g2_stdcell.lef")) as lef:
    text = lef.read()
macro = re.search(rf"^MACRO {CELL}\n(.*?)^END {CELL}\n", text, re.S | re.M)
pin = macro and re.search(rf"^\s*PIN {PIN}\n(.*?)^\s*END {PIN}\n", macro.group(1), re.S | re.M)
if not pin:
    raise SystemExit(f"antenna_long_wire: no pin {PIN} of {CELL} in the kit's LEF")
rects = re.findall(r"LAYER Metal1 ;\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin.group(1))
gate = re.search(r"ANTENNAGATEAREA ([\d.]+)", pin.group(1))
if not rects or not gate:
    raise SystemExit(f"antenna_long_wire: pin {PIN} of {CELL} has no Metal1 rectangle or gate area")
left, bottom, right, top = (float(value) for value in rects[0])
gate_area = float(gate.group(1))
print(f"antenna_long_wire: {CELL} pin {PIN} Metal1 ({left} {bottom}) ({right} {top}), gate area {gate_area} um2")

# Read the kit's cell under a new top cell
layout = pya.Layout()
layout.read(os.path.join(KIT, "gds", "sg13g2_stdcell.gds"))
cell = layout.cell(CELL)
chip = layout.create_cell("ballina_chip")
chip.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))

# Centre Via1 on the pin, on the 5 nm grid
grid = 0.005
x = round((left + right - VIA) / 2 / grid) * grid
y = round((bottom + top - VIA) / 2 / grid) * grid
via = pya.DBox(x, y, x + VIA, y + VIA)
chip.shapes(layout.layer(19, 0)).insert(via)

# Draw the Metal2 wire from the via to the right
wire = pya.DBox(via.left - 0.05, via.center().y - WIDTH / 2, via.left - 0.05 + LENGTH, via.center().y + WIDTH / 2)
chip.shapes(layout.layer(10, 0)).insert(wire)
print(f"antenna_long_wire: Metal2 wire {LENGTH:g} x {WIDTH} um, {wire.area():.1f} um2, "
      f"about {wire.area() / gate_area:.0f} times the gate area")

# Write the top cell and the one cell below it
options = pya.SaveLayoutOptions()
options.select_cell(chip.cell_index())
layout.write(OUTPUT, options)
print(f"antenna_long_wire: wrote {OUTPUT}")
