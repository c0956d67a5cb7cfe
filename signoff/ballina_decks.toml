# Every DRC deck, the kit's extra rules included
# The main configuration, signoff/ballina.toml, leaves the extra rules out
# to keep make signoff within its time budget. This one runs the drc and
# lvs groups of the same layout with them: make drc-every.
include = "signoff/ballina.limits.toml"
name = "ballina-decks"
design = "design.json"
patience = 4

[vars]
work = "flow"
variant = "eco"
stage = "6_final"

[files]
synth = "build/$work/results/ihp-sg13g2/ballina/base/1_2_yosys.v"
odb = "build/$work/results/ihp-sg13g2/ballina/$variant/$stage.odb"
gds = "build/$work/results/ihp-sg13g2/ballina/$variant/ballina_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
