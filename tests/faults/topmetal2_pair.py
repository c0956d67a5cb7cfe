# Close pair of TopMetal2 lines

import pya

WIDE = 10.0
LENGTH = 100.0
SPACE = 3.0


# Read -rd settings
def setting(name, default=None):
    value = globals().get(name)
    if isinstance(value, str) and value:
        return value
    if default is None:
        raise SystemExit(f"topmetal2_pair: missing setting {name} (-rd {name}=...)")
    return default


OUTPUT = setting("output")
OTHER = float(setting("width", "4"))

# Draw a wide line and a second one 3 um above it
# The space is above TM2.b's 2 um and below TM2.bR's 5 um, so only TM2.bR is
# broken. The second line is narrower than 5 um by default, because the
# kit's TM2.bR marks no pair in which both lines are wider (-rd width=10).
layout = pya.Layout()
layout.dbu = 0.001
chip = layout.create_cell("ballina_chip")
topmetal2 = layout.layer(134, 0)
chip.shapes(topmetal2).insert(pya.DBox(0.0, 0.0, LENGTH, WIDE))
chip.shapes(topmetal2).insert(pya.DBox(0.0, WIDE + SPACE, LENGTH, WIDE + SPACE + OTHER))

layout.write(OUTPUT)
print(f"topmetal2_pair: wrote {OUTPUT}, TopMetal2 lines {WIDE:g} and {OTHER:g} um wide, "
      f"{LENGTH:g} um long, {SPACE:g} um apart")
