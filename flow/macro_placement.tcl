# Macro placement

source $::env(BALLINA_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel 140.0

# Find the macros by master
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [regexp {u_cand\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    dict set tables $lane $inst
  }
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {u_(model[01]|trace[0-3])\.} [$inst getName] -> role]} {
    set macro($role) $inst
  }
}
foreach role {model0 model1 trace0 trace1 trace2 trace3} {
  if {![info exists macro($role)]} {
    utl::error FLW 910 "No 512x64 macro for u_$role."
  }
}
if {![dict size $tables]} {
  utl::error FLW 911 "No candidate table macro."
}

proc place_at {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 912 [format "%-48s %-3s at %9.2f %9.2f" [$inst getName] $orient $x $y]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Stack the trace column above the notch
# The column is flush with the core's right edge. T3 stands on the notch,
# pins up, and T2 faces it across a channel that opens to the left. T1 sits
# back to back on T2, and T0 faces it across the second channel.
# The Metal4 supply pins and the NWell of both macros run out to the edges
# that meet there. The seam must clear the NWell space between different
# nets, 1.8 um (SG13G2 design rules, 5.1 NWell, NW.b1), and the Metal4
# space of 0.21 um (5.17 Metal4, M4.b). It must also be wider than 3 um:
# sign-off checks a kit macro as a black box, which keeps whole each of
# its metal and well shapes that lies within 3 um of another macro or of
# the top cell's shapes, and drops the taps. At 1.86 um each macro kept the
# 260 NWell columns of its array that reach the seam, untapped, so the
# wells part of the kit's deck read each column as a net of its own: 516
# NW.b1 markers inside T1 and T2 (release 1.0). The real layout has none.
# The seam is 3.5 um before the snap to the track grid, 3.54 um after it,
# under one row height, so no cell row fits in it.
set wide [macro_width $macro(trace0)]
set tall [macro_height $macro(trace0)]
set seam 3.5
set trace_x [snap_down [expr {$core_x1 - $wide}] $site_width]
set trace3_y $notch_y1
set trace2_y [snap_up [expr {$trace3_y + $tall + $channel}] $track_y]
set trace1_y [snap_up [expr {$trace2_y + $tall + $seam}] $track_y]
set trace0_y [snap_up [expr {$trace1_y + $tall + $channel}] $track_y]
place_at $macro(trace3) $trace_x $trace3_y MX
place_at $macro(trace2) $trace_x $trace2_y R0
place_at $macro(trace1) $trace_x $trace1_y MX
place_at $macro(trace0) $trace_x $trace0_y R0

# Stand the model pair on the notch's left edge
# M0 is raised off the core's bottom edge so bottom pad routes pass under
# it, and the pair faces a channel that opens to the left.
set model_x [snap_down [expr {$notch_x0 - $wide}] $site_width]
set model0_y [snap_up [expr {$core_y0 + 70.0}] $track_y]
set model1_y [snap_up [expr {$model0_y + $tall + $channel}] $track_y]
place_at $macro(model0) $model_x $model0_y MX
place_at $macro(model1) $model_x $model1_y R0

# Put the candidate tables on the top edge
# Each table sits above its lane, pins down, spread over the left part of
# the top edge and clear of the column below the SPI logic.
set lanes [dict size $tables]
dict for {lane inst} $tables {
  set centre [expr {$core_x0 + 0.6 * ($core_x1 - $core_x0) * ($lane + 0.5) / $lanes}]
  set table_x [snap_down [expr {$centre - [macro_width $inst] / 2}] $site_width]
  set table_y [snap_down [expr {$core_y1 - [macro_height $inst]}] $track_y]
  place_at $inst $table_x $table_y R0
}

# Keep cells out of the channel mouths
# Soft blockages stop the global placer from packing the mouths, where
# every pin route of a pair enters, while repair may still use them.
set mouth 40.0
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
soft_blockage [expr {$trace_x - $mouth}] [expr {$trace3_y + $tall}] [expr {$trace_x + $mouth}] $trace2_y
soft_blockage [expr {$trace_x - $mouth}] [expr {$trace1_y + $tall}] [expr {$trace_x + $mouth}] $trace0_y
soft_blockage [expr {$model_x - $mouth}] [expr {$model0_y + $tall}] [expr {$model_x + $mouth}] $model1_y

# Keep cells out from under the model pair
# No vertical routing layer crosses a macro: its obstructions cover Metal2
# to Metal4 and its supply pins run up Metal4, while Metal5 is horizontal.
# A net from a cell in the strip below M0 to the logic above must go round
# a 784 um macro. In r06's global route every overflow left after 15
# iterations was such a net, and the incremental route after repair stopped
# on them in r03 (GRT-0116). The strip is left to the bottom pads' routes.
set strip [odb::dbBlockage_create $block \
  [expr {round(($model_x - $mouth) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($notch_x0) * $dbu)}] [expr {round($model0_y * $dbu)}]]
utl::info FLW 913 [format "Placement blockage under the model pair: %.2f to %.2f by %.2f to %.2f um" \
  [expr {$model_x - $mouth}] $notch_x0 $core_y0 $model0_y]
