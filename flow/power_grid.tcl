# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring
# The ring takes TopMetal1 and TopMetal2 only. The notch's routing blockage
# cuts it short of the notch on the bottom and right edges. Its feeds from
# the core supply pads are drawn after the grid, because pdngen's own pad
# connections join every pad's supply rail on two sides and none on the
# others. TopMetal2 lines wider than 5 um that run side by side for over
# 50 um need 5 um between them (the kit's recommended rule TM2.bR), so the
# ring's TopMetal2 pair and the notch's TopMetal2 straps keep 5 um.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {3.0 5.0} \
  -core_offsets 8.0

# Cell rails
# The rails end at the core edge and join the mesh only inside the core, so
# no via stack lands in the margin, where the right-edge pad routes run.
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# Close the ring along the notch
# Pairs of ring-width straps run along the notch's left and top edges and
# join the cut ring ends, so the ring follows the L. Three pairs on each
# edge also make the mesh densest toward the inner corner, the part of the
# core farthest from any supply pad.
source $::env(BALLINA_FLOW_DIR)/outline.tcl
set notch_left [expr {$notch_x0 - $core_x0 - 100.0}]
set notch_top [expr {$notch_y1 - $core_y0 + 40.0}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -spacing 3.0 -pitch 30.0 \
  -offset $notch_left -number_of_straps 3 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 30.0 \
  -offset $notch_top -number_of_straps 3 -extend_to_core_ring

# Core mesh
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macro straps
# The SRAM supply pins run upright on Metal4 across the macro, so Metal5
# straps cross them and join the mesh above. Metal5 stays free elsewhere.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
