# Global route congestion map

# Read the database
# BALLINA_ODB names a globally routed database and BALLINA_CONGESTION_DIR
# the folder for the pictures, their captions and the table.
set odb_path [file normalize $::env(BALLINA_ODB)]
set out_dir [file normalize $::env(BALLINA_CONGESTION_DIR)]
set fastroute [file normalize [file join [file dirname [info script]] .. flow fastroute.tcl]]
if {[info exists ::env(BALLINA_FASTROUTE)]} {
  set fastroute [file normalize $::env(BALLINA_FASTROUTE)]
}
file mkdir $out_dir
puts "congestion_map: reading $odb_path"
read_db $odb_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc inst_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "No macro $name."
  }
  return [inst_box $inst]
}

proc union_box {boxes} {
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Find the macros
foreach role {trace0 trace1 trace2 trace3 model0 model1} {
  set macro($role) [macro_box u_core.u_$role.u_macro]
}
set tables {}
for {set lane 0} {[$block findInst "u_core.u_cand\\\[$lane\\\].u_macro"] ne "NULL"} {incr lane} {
  set macro(cand$lane) [macro_box "u_core.u_cand\\\[$lane\\\].u_macro"]
  lappend tables $macro(cand$lane)
}
if {![llength $tables]} {
  utl::error FLW 983 "No candidate table macro."
}
puts "congestion_map: found [array size macro] macros"

proc grid_has_route {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
    return 0
  }
  set x [expr {[llength [$grid getGridX]] / 2}]
  set y [expr {[llength [$grid getGridY]] / 2}]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$grid getCapacity $layer $x $y] > 0} {
      return 1
    }
  }
  return 0
}

# Route globally when the database holds no route
if {![grid_has_route $block]} {
  puts "congestion_map: no global route stored, routing with [file tail $fastroute]"
  source $fastroute
  global_route -allow_congestion
  if {![grid_has_route $block]} {
    utl::error FLW 980 "The global route left no gcell capacity in the database."
  }
}
set grid [$block getGCellGrid]
set x_lines [$grid getGridX]
set y_lines [$grid getGridY]
set columns [llength $x_lines]
set rows [llength $y_lines]
set die [$block getDieArea]
lappend x_lines [$die xMax]
lappend y_lines [$die yMax]
set gcell_um [expr {([lindex $x_lines 1] - [lindex $x_lines 0]) / double($dbu)}]
puts "congestion_map: $columns x $rows gcells of $gcell_um um"

# Record the stored capacity and usage
# The router stores a gcell's whole track count as its capacity and adds
# the tracks that macros, pads and the layer adjustments take away to its
# usage, so every macro would read as full.
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set name [$layer getName]
  set total 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set capacity($name,$x,$y) [$grid getCapacity $layer $x $y]
      set usage($name,$x,$y) [$grid getUsage $layer $x $y]
      set total [expr {$total + $capacity($name,$x,$y)}]
    }
  }
  if {$total > 0} {
    lappend layers $name
  }
}
puts "congestion_map: routed layers $layers"

# Find the blocked tracks
# With every signal net marked special the router routes nothing, and the
# usage it stores is the blocked tracks alone. The database is never
# written back.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    $net setSpecial
  }
}
puts "congestion_map: routing no nets to find the blocked tracks"
source $fastroute
global_route -allow_congestion
set grid [$block getGCellGrid]
if {[llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $rows} {
  utl::error FLW 981 "The blockage route's gcell grid differs from the stored route's."
}

# Store wire usage against free tracks
# Written back into the session's gcell grid, these make the heat map show
# wires over the tracks that are left, and no value where none is left.
# At pad and macro pins the router frees a few blocked tracks for the nets
# it routes there, so a few hundred gcells hold up to a few tracks fewer
# than the blocked count. Their wires are counted as none.
set clamped 0
foreach name $layers {
  set layer [$tech findLayer $name]
  set wire_total($name) 0
  set free_total($name) 0
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set blocked [$grid getUsage $layer $x $y]
      set free [expr {max(0, $capacity($name,$x,$y) - $blocked)}]
      set wires [expr {$usage($name,$x,$y) - $blocked}]
      if {$wires < 0} {
        incr clamped
        set wires 0
      }
      set capacity($name,$x,$y) $free
      set usage($name,$x,$y) $wires
      $grid setCapacity $layer $x $y $free
      $grid setUsage $layer $x $y $wires
      set wire_total($name) [expr {$wire_total($name) + $wires}]
      set free_total($name) [expr {$free_total($name) + $free}]
    }
  }
  puts [format "congestion_map: %-7s %8.0f wire tracks on %8.0f free tracks" $name $wire_total($name) $free_total($name)]
}
puts "congestion_map: $clamped gcell layers had more blocked tracks than stored usage"

# Find the core's edges
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the inner edge of the pads beside the trace column
lassign [union_box [list $macro(trace0) $macro(trace3)]] column_x0 column_y0 column_x1 column_y1
set pad_x0 [expr {[$die xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    lassign [inst_box $inst] x0 y0 x1 y1
    if {$x0 > $core_x1 && $y1 > $column_y0 && $y0 < $column_y1} {
      set pad_x0 [expr {min($pad_x0, $x0)}]
    }
  }
}

# Lay out the table's windows
# A channel is the gap between the facing macros of a pair, and its mouth
# reaches one gap height to each side of the edge where it opens. A bus
# region is the strip one table height deep below a candidate table's pins.
# The corridor is the core margin beside the trace column.
proc pair_windows {key lower upper} {
  upvar windows windows
  set x0 [lindex $lower 0]
  set x1 [lindex $lower 2]
  set y0 [lindex $lower 3]
  set y1 [lindex $upper 1]
  set gap [expr {$y1 - $y0}]
  dict set windows "$key channel" [list $x0 $y0 $x1 $y1]
  dict set windows "$key mouth" [list [expr {$x0 - $gap}] $y0 [expr {$x0 + $gap}] $y1]
  return $gap
}
set windows [dict create chip [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]]
set trace_gap [pair_windows T3/T2 $macro(trace3) $macro(trace2)]
pair_windows T1/T0 $macro(trace1) $macro(trace0)
set model_gap [pair_windows M0/M1 $macro(model0) $macro(model1)]
dict set windows "T corridor" [list $column_x1 $column_y0 $pad_x0 $column_y1]
for {set lane 0} {$lane < [llength $tables]} {incr lane} {
  lassign $macro(cand$lane) x0 y0 x1 y1
  dict set windows "C$lane bus" [list $x0 [expr {$y0 - ($y1 - $y0)}] $x1 $y0]
}

# Frame the pictures
# Each reaches half a macro width into the logic on the channels' open
# side, and the trace picture takes in the corridor.
set half [expr {($column_x1 - $column_x0) / 2}]
set pictures [dict create chip [dict get $windows chip]]
dict set pictures trace_channels [list [expr {$column_x0 - $half}] [expr {$column_y0 - $trace_gap}] \
  [expr {$pad_x0 + $trace_gap / 2}] [expr {$column_y1 + $trace_gap}]]
lassign [union_box [list $macro(model0) $macro(model1)]] x0 y0 x1 y1
dict set pictures model_channel [list [expr {$x0 - $half}] $core_y0 $x1 [expr {$y1 + $model_gap}]]
lassign [union_box $tables] x0 y0 x1 y1
set depth [expr {$y1 - $y0}]
dict set pictures candidate_buses [list [expr {$x0 - $depth}] [expr {$y0 - 2 * $depth}] [expr {$x1 + $depth}] $core_y1]

# Tabulate each window
# A gcell belongs to a window when its centre lies inside. Gcells without
# a free track are left out, and any with wires on them are counted apart.
set table_path [file join $out_dir congestion.txt]
set table [open $table_path w]
puts $table "Global route congestion of $odb_path"
puts $table ""
puts $table "Usage is wire tracks over the tracks left free by macros, pads and the"
puts $table "layer adjustments, per $gcell_um um gcell. Total is the window's wire"
puts $table "tracks over its free tracks, worst is the fullest gcell's usage."
puts $table "At pad and macro pins $clamped gcell layers stored fewer tracks than"
puts $table "the blocked count and are taken as holding no wires."
puts $table ""
puts $table [format "%-14s %-22s %-7s %7s %6s %6s %9s %9s" window "area (um)" layer gcells total worst "over 90%" "no track"]
dict for {key box} $windows {
  lassign $box x0 y0 x1 y1
  set area [format "%.0f %.0f %.0f %.0f" $x0 $y0 $x1 $y1]
  set x_range {}
  for {set x 0} {$x < $columns} {incr x} {
    set centre [expr {([lindex $x_lines $x] + [lindex $x_lines $x+1]) / 2.0 / $dbu}]
    if {$centre >= $x0 && $centre <= $x1} {
      lappend x_range $x
    }
  }
  set y_range {}
  for {set y 0} {$y < $rows} {incr y} {
    set centre [expr {([lindex $y_lines $y] + [lindex $y_lines $y+1]) / 2.0 / $dbu}]
    if {$centre >= $y0 && $centre <= $y1} {
      lappend y_range $y
    }
  }
  foreach name $layers {
    set count 0
    set wires 0
    set free 0
    set worst 0.0
    set over 0
    set stranded 0
    foreach x $x_range {
      foreach y $y_range {
        if {$capacity($name,$x,$y) == 0} {
          if {$usage($name,$x,$y) > 0} {
            incr stranded
          }
          continue
        }
        incr count
        set wires [expr {$wires + $usage($name,$x,$y)}]
        set free [expr {$free + $capacity($name,$x,$y)}]
        set ratio [expr {100.0 * $usage($name,$x,$y) / $capacity($name,$x,$y)}]
        set worst [expr {max($worst, $ratio)}]
        if {$ratio > 90.0} {
          incr over
        }
      }
    }
    set total [expr {$free > 0 ? 100.0 * $wires / $free : 0.0}]
    puts $table [format "%-14s %-22s %-7s %7d %5.0f%% %5.0f%% %9d %9d" \
      $key $area $name $count $total $worst $over $stranded]
    set key ""
    set area ""
  }
}
close $table
puts "congestion_map: wrote $table_path"

# Set the heat map's scale
# The scale is fixed at 0 to 100% of the free tracks, so pictures of
# different runs compare, and gcells without a free track stay uncoloured.
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing DisplayMin 0
gui::set_heatmap Routing DisplayMax 100
gui::set_heatmap Routing Alpha 255
gui::set_heatmap Routing rebuild

# Show the heat map over macro and pad outlines
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

# Label the macros
foreach role [lsort [array names macro]] {
  lassign $macro($role) x0 y0 x1 y1
  set label [string toupper [string index $role 0]][regsub {^[a-z]+} $role {}]
  add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -anchor center -color white -size 14 $label
}

# Draw each picture with a caption
# A picture's edges are moved out to gcell lines and each gcell is drawn as
# a whole number of pixels, at most 700 pixels along the longer side, so
# the gcells stay sharp and a picture stays under 250 kB. The whole chip
# then gets one pixel per gcell, too small for the legend, whose scale its
# caption gives instead.
set origin_x [expr {[lindex $x_lines 0] / double($dbu)}]
set origin_y [expr {[lindex $y_lines 0] / double($dbu)}]
proc snap_out {value origin pitch direction} {
  set steps [expr {($value - $origin) / $pitch}]
  if {$direction eq "down"} {
    return [expr {$origin + floor($steps + 1e-6) * $pitch}]
  }
  return [expr {$origin + ceil($steps - 1e-6) * $pitch}]
}
dict for {key box} $pictures {
  lassign $box x0 y0 x1 y1
  set x0 [snap_out $x0 $origin_x $gcell_um down]
  set y0 [snap_out $y0 $origin_y $gcell_um down]
  set x1 [snap_out $x1 $origin_x $gcell_um up]
  set y1 [snap_out $y1 $origin_y $gcell_um up]
  set pixels [expr {max(1, int(700 * $gcell_um / max($x1 - $x0, $y1 - $y0)))}]
  gui::set_heatmap Routing ShowLegend [expr {$pixels > 1}]
  set png_path [file join $out_dir $key.png]
  save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {$gcell_um / $pixels}] $png_path
  puts "congestion_map: wrote $png_path ([file size $png_path] bytes)"

  set caption [open [file join $out_dir $key.txt] w]
  puts $caption "Global route congestion of $odb_path,"
  puts $caption [format "area %.0f %.0f to %.0f %.0f um." $x0 $y0 $x1 $y1]
  puts $caption ""
  puts $caption "Each $gcell_um um gcell is coloured by its fuller direction: the wire tracks"
  puts $caption "on its horizontal layers over their free tracks, or the same for its vertical"
  puts $caption "layers. Free tracks are those left by macros, pads and the layer adjustments."
  puts $caption "The scale runs from 0% (dark blue) through cyan, green and yellow to 100%"
  puts $caption "(dark red), as the legend shows where the picture has room for one."
  puts $caption "Black gcells have no free track in either direction. White labels name the"
  puts $caption "macros: T trace, M model, C candidate table. The table beside this picture"
  puts $caption "gives the figures per layer."
  close $caption
}
