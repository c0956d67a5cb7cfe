# Floorplan check

# Read the design and the flow settings
# The database comes from BALLINA_ODB, or the placed design of the flow.
set root [file normalize [file dirname [info script]]/..]
set odb_path $root/build/flow/results/ihp-sg13g2/ballina/base/3_place.odb
if {[info exists ::env(BALLINA_ODB)] && $::env(BALLINA_ODB) ne ""} {
  set odb_path [file normalize $::env(BALLINA_ODB)]
}
puts "check_floorplan: reading $odb_path"
if {![file exists $odb_path]} {
  puts "FAIL design: $odb_path does not exist"
  exit 1
}
read_db $odb_path

set config [open $root/flow/config.mk]
set settings {}
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set checks 0

proc result {ok name message} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $message"
  } else {
    puts "FAIL $name: $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# List a routed wire's segments as layer and box
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set last ""
    }
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if {$last ne ""} {
        lassign $last last_x last_y
        lappend segments [list $layer [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
      }
      set last [list $x $y]
    }
  }
  return $segments
}

proc box_overlaps {box x0 y0 x1 y1} {
  lassign $box a b c d
  return [expr {$c >= $x0 && $a <= $x1 && $d >= $y0 && $b <= $y1}]
}

# Derive the outline from the database
# The notch is the lower-right square of one third of the core's width,
# taken here from the core box itself, not from the flow's own numbers.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width [expr {$core_x1 - $core_x0}]
set notch_side [expr {$core_width / 3.0}]
set notch_x0 [expr {$core_x1 - $notch_side}]
set notch_y1 [expr {$core_y0 + $notch_side}]
set row_height [expr {round(3.78 * $dbu)}]
set ring_depth [expr {round(320.0 * $dbu)}]
set die_size [$die dx]
puts [format "check_floorplan: die %.2f um, core %.2f by %.2f um, notch %.2f um" \
  [um $die_size] [um $core_width] [um [expr {$core_y1 - $core_y0}]] [um $notch_side]]

# Check the flow settings
result [expr {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  settings:routing "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set core_size [dict get $settings CORE_SIZE]
result [expr {abs([um $core_width] - $core_size) < 1.0 && abs([um [expr {$core_y1 - $core_y0}]] - $core_size) < 2 * 3.78}] \
  settings:core [format "CORE_SIZE %s um against a core of %.2f by %.2f um" $core_size [um $core_width] [um [expr {$core_y1 - $core_y0}]]]
result [expr {[$die dx] == [$die dy] && abs([um [expr {$core_x0 - [$die xMin]}]] - 380.0) < 1.0 && abs([um [expr {[$die xMax] - $core_x1}]] - 380.0) < 1.0}] \
  settings:die [format "square die of %.2f um with 380 um from die to core" [um [$die dx]]]

# Measure utilization over the L
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller] && ![string match sg13g2_decap* [$master getName]] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set l_area [expr {[um $core_width] * [um [expr {$core_y1 - $core_y0}]] - [um $notch_side] ** 2}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
# A routed design is held to 52% within a point. Before routing the tree,
# the repairs and the ECO have yet to add their cells (7 to 10 points in
# r05), so a placed design is held within 5 points.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set tolerance [expr {$routed ? 1.0 : 5.0}]
result [expr {abs($utilization - 52.0) <= $tolerance}] utilization \
  [format "%.1f%% over the L (target 52%% within %.0f points, %s): %d cells of %.0f um2, macros %.0f um2, L %.0f um2" \
    $utilization $tolerance [expr {$routed ? "routed" : "not routed"}] $cell_count $cell_area $macro_area $l_area]

# Check every supply pin is connected
# Apply the stored connection rules first, because the flow joins cells that
# repair added to the supplies only at its last stage. A pin that no rule
# reaches stays open and fails here.
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result [expr {[llength $floating] == 0}] supply:connected "[llength $floating] unconnected supply pins [lrange $floating 0 4]"

# Keep the notch empty
set keep_x1 [expr {[$die xMax] - $ring_depth}]
set keep_y0 [expr {[$die yMin] + $ring_depth}]
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x0 $core_y0 $core_x1 $notch_y1]} {
    lappend inside [$inst getName]
  }
}
result [expr {[llength $inside] == 0}] notch:cells "[llength $inside] instances in the notch [lrange $inside 0 4]"

set rows_in 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x0 $core_y0 $core_x1 $notch_y1]} {
    incr rows_in
  }
}
result [expr {$rows_in == 0}] notch:rows "$rows_in rows reach into the notch"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $notch_y1} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    lappend open_layers [$layer getName]
  }
}
result [expr {[llength $open_layers] == 0}] notch:blockage "routing layers without a blockage over the notch and its margin: $open_layers"

set grid_in 0
set signal_in 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[overlaps $box $notch_x0 $keep_y0 $keep_x1 $notch_y1]} {
          incr grid_in
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    foreach segment [wire_segments $wire] {
      if {[box_overlaps [lrange $segment 1 4] $notch_x0 $keep_y0 $keep_x1 $notch_y1]} {
        incr signal_in
        break
      }
    }
  }
}
result [expr {$grid_in == 0}] notch:grid "$grid_in supply shapes in the notch or its margin"
result [expr {$signal_in == 0}] notch:wires "$signal_in signal nets routed through the notch or its margin"

# Read the pad table of the interface specification
set spec [open $root/doc/interface.rst]
set text [read $spec]
close $spec
if {![regexp {\nPads\n-+\n.*?\n=+ +=+\nSide +Slots\n=+ +=+\n(.*?)\n=+ +=+\n} $text -> table]} {
  result 0 pads:table "no pad table found in doc/interface.rst"
  set table ""
}
set expected {}
set side ""
set parsed 1
foreach line [split $table "\n"] {
  if {[regexp {^(\w+)\s+(.*)$} $line -> word rest]} {
    set side $word
  } else {
    set rest [string trim $line]
  }
  foreach entry [split $rest ","] {
    set entry [string trim $entry]
    if {$entry eq ""} {
      continue
    }
    if {[regexp {^(\d+)-(\d+) (reserved|empty)$} $entry -> first last kind]} {
      for {set slot $first} {$slot <= $last} {incr slot} {
        dict set expected $side $slot ""
      }
    } elseif {[regexp {^(\d+)-(\d+) (\w+)\[(\d+)\.\.(\d+)\]$} $entry -> first last port low high]} {
      for {set slot $first} {$slot <= $last} {incr slot} {
        dict set expected $side $slot pad_${port}_[expr {$low + $slot - $first}]
      }
    } elseif {[regexp {^(\d+) (reserved|empty)$} $entry -> slot kind]} {
      dict set expected $side $slot ""
    } elseif {[regexp {^(\d+) (IOVDD|IOVSS|VDD|VSS)$} $entry -> slot supply]} {
      dict set expected $side $slot pad_[string tolower $supply]_${side}_$slot
    } elseif {[regexp {^(\d+) (\w+)\[(\d+)\]$} $entry -> slot port bit]} {
      dict set expected $side $slot pad_${port}_$bit
    } elseif {[regexp {^(\d+) (\w+)$} $entry -> slot port]} {
      dict set expected $side $slot pad_$port
    } else {
      set parsed 0
      result 0 pads:table "unparsed pad table entry '$entry'"
    }
  }
}
set slot_count 0
dict for {side slots} $expected {
  incr slot_count [dict size $slots]
}
result [expr {$parsed && $slot_count == 88}] pads:table "$slot_count slots read from the interface specification"

# Check each pad's side and slot
set pitch [expr {($die_size - 2.0 * $ring_depth) / 22.0}]
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMax] <= $core_x0} {
      set side left
      set along $y
    } elseif {[$box xMin] >= $core_x1} {
      set side right
      set along $y
    } elseif {[$box yMax] <= $core_y0} {
      set side bottom
      set along $x
    } else {
      set side top
      set along $x
    }
    set slot [expr {int(floor(($along - $ring_depth) / $pitch))}]
    dict set pads [$inst getName] [list $side $slot $inst]
  }
}
set misplaced {}
set missing {}
dict for {side slots} $expected {
  dict for {slot name} $slots {
    if {$name eq ""} {
      continue
    }
    if {![dict exists $pads $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $pads $name] found_side found_slot
    if {$found_side ne $side || $found_slot != $slot} {
      lappend misplaced "$name at $found_side $found_slot, not $side $slot"
    }
  }
}
set extra {}
dict for {name place} $pads {
  lassign $place side slot
  if {![dict exists $expected $side $slot] || [dict get $expected $side $slot] ne $name} {
    lappend extra "$name at $side $slot"
  }
}
result [expr {[llength $missing] == 0}] pads:present "[dict size $pads] pads, missing: $missing"
result [expr {[llength $misplaced] == 0 && [llength $extra] == 0}] pads:slots \
  "misplaced: [lrange [concat $misplaced $extra] 0 5]"

# Check the pad types
set wrong_type {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  regsub {\[(\d+)\]$} $port {_\1} name
  set name pad_$name
  if {![dict exists $pads $name]} {
    continue
  }
  set master [[[lindex [dict get $pads $name] 2] getMaster] getName]
  if {[$bterm getIoType] eq "INPUT"} {
    set want sg13g2_IOPadIn
  } elseif {[string match cmd_* $port]} {
    set want sg13g2_IOPadOut16mA
  } else {
    set want sg13g2_IOPadOut4mA
  }
  if {$master ne $want} {
    lappend wrong_type "$name is $master"
  }
}
result [expr {[llength $wrong_type] == 0}] pads:types "wrong pad cells: $wrong_type"

# Read the pad list
# The list comes from BALLINA_PAD_LIST, or the one in doc/. Its table is
# cut into columns at the gaps of its border line, as reStructuredText does.
set list_path $root/doc/pads.rst
if {[info exists ::env(BALLINA_PAD_LIST)] && $::env(BALLINA_PAD_LIST) ne ""} {
  set list_path [file normalize $::env(BALLINA_PAD_LIST)]
}
puts "check_floorplan: reading the pad list $list_path"
set listed {}
set list_errors {}
if {[catch {open $list_path} list_file]} {
  lappend list_errors "cannot read $list_path"
} else {
  set list_lines [split [read $list_file] "\n"]
  close $list_file
  set header_at [lsearch -regexp $list_lines {^Side +Slot +}]
  if {$header_at < 1} {
    lappend list_errors "no pad table in $list_path"
  } else {
    set spans [regexp -all -inline -indices {=+} [lindex $list_lines [expr {$header_at - 1}]]]
    set columns {}
    foreach span $spans {
      lappend columns [string trim [string range [lindex $list_lines $header_at] {*}$span]]
    }
    foreach line [lrange $list_lines [expr {$header_at + 2}] end] {
      if {[regexp {^=+( +=+)*$} $line]} {
        break
      }
      set row {}
      set last [expr {[llength $spans] - 1}]
      for {set k 0} {$k <= $last} {incr k} {
        set start [lindex $spans $k 0]
        set end [expr {$k < $last ? [lindex $spans [expr {$k + 1}] 0] - 1 : "end"}]
        dict set row [lindex $columns $k] [string trim [string range $line $start $end]]
      }
      lappend listed $row
    }
  }
}
set list_slots {}
foreach row $listed {
  foreach column {Side Slot {X (um)} {Y (um)} Use Instance Cell Net} {
    if {![dict exists $row $column]} {
      lappend list_errors "no column '$column'"
      break
    }
  }
  if {[llength $list_errors] > 0} {
    break
  }
  set key "[dict get $row Side] [dict get $row Slot]"
  if {[dict exists $list_slots $key]} {
    lappend list_errors "$key listed twice"
  }
  dict set list_slots $key $row
}
foreach side {left right top bottom} {
  for {set slot 0} {$slot < 22} {incr slot} {
    if {[llength $list_errors] == 0 && ![dict exists $list_slots "$side $slot"]} {
      lappend list_errors "$side $slot not listed"
    }
  }
}
result [expr {[llength $list_errors] == 0 && [dict size $list_slots] == 88}] pads:list \
  "[dict size $list_slots] slots in the pad list [lrange $list_errors 0 4]"

# Hold each listed pad to the layout
# A pad must sit on its listed side and slot with its centre within 1 um
# of the listed one, be of the listed cell and carry the listed net on its
# pad pin, or for a supply pad on the supply pin that its cell serves.
set off_place {}
set off_cell {}
set unlisted {}
set occupied {}
dict for {name place} $pads {
  dict set occupied "[lindex $place 0] [lindex $place 1]" $name
}
dict for {key row} $list_slots {
  set name [dict get $row Instance]
  if {$name eq ""} {
    if {[dict exists $occupied $key]} {
      lappend off_place "[dict get $occupied $key] in [dict get $row Use] slot $key"
    }
    continue
  }
  if {![dict exists $pads $name]} {
    lappend off_place "$name missing"
    continue
  }
  lassign [dict get $pads $name] side slot inst
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set listed_x [dict get $row {X (um)}]
  set listed_y [dict get $row {Y (um)}]
  if {"$side $slot" ne $key || ![string is double -strict $listed_x] || ![string is double -strict $listed_y]
      || abs($x - $listed_x) > 1.0 || abs($y - $listed_y) > 1.0} {
    lappend off_place [format "%s at %s %d (%.1f, %.1f), listed at %s (%s, %s)" $name $side $slot $x $y \
      $key $listed_x $listed_y]
  }
  set master [[$inst getMaster] getName]
  set pin NULL
  if {[dict get $row Use] eq "signal"} {
    set pin [$inst findITerm pad]
  } elseif {[regexp {Pad((?:IO)?V(?:dd|ss))$} $master -> supply]} {
    # Every pad joins all four ring supplies, so a supply pad's own net is
    # the one that its cell is named after (sg13g2_IOPadVdd for VDD).
    set pin [$inst findITerm [string tolower $supply]]
  }
  set net ""
  if {$pin ne "NULL" && $pin ne "" && [$pin getNet] ne "NULL"} {
    set net [[$pin getNet] getName]
  }
  if {$master ne [dict get $row Cell] || $net ne [dict get $row Net]} {
    lappend off_cell "$name is $master on '$net', listed as [dict get $row Cell] on [dict get $row Net]"
  }
}
dict for {name place} $pads {
  set key "[lindex $place 0] [lindex $place 1]"
  if {![dict exists $list_slots $key] || [dict get $list_slots $key Instance] ne $name} {
    lappend unlisted "$name at $key"
  }
}
result [expr {[dict size $list_slots] > 0 && [llength $off_place] == 0}] pads:list_places \
  "pads off their listed slot or centre: [lrange $off_place 0 4]"
result [expr {[dict size $list_slots] > 0 && [llength $off_cell] == 0}] pads:list_cells \
  "pads of another cell or net than listed: [lrange $off_cell 0 4]"
result [expr {[llength $unlisted] == 0}] pads:list_complete "pads not in the list at their slot: [lrange $unlisted 0 4]"

# Check the ring closes
# Pads, corners and I/O filler must abut all round, so the ring's rails
# continue past every empty slot.
set gaps {}
foreach side {left right top bottom} {
  set spans {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad]} {
      continue
    }
    set box [$inst getBBox]
    switch $side {
      left   { set on [expr {[$box xMax] <= $core_x0 && [$box xMin] < [$die xMin] + $ring_depth}] }
      right  { set on [expr {[$box xMin] >= $core_x1 && [$box xMax] > [$die xMax] - $ring_depth}] }
      bottom { set on [expr {[$box yMax] <= $core_y0 && [$box yMin] < [$die yMin] + $ring_depth}] }
      top    { set on [expr {[$box yMin] >= $core_y1 && [$box yMax] > [$die yMax] - $ring_depth}] }
    }
    if {!$on} {
      continue
    }
    if {$side in {left right}} {
      lappend spans [list [$box yMin] [$box yMax]]
    } else {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set reach [expr {$side in {left right} ? [$die yMin] + $ring_depth - round(180 * $dbu) : [$die xMin] + $ring_depth - round(180 * $dbu)}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reach} {
      lappend gaps [format "%s %.2f to %.2f" $side [um $reach] [um $low]]
    }
    set reach [expr {max($reach, $high)}]
  }
  set end [expr {$side in {left right} ? [$die yMax] - $ring_depth + round(180 * $dbu) : [$die xMax] - $ring_depth + round(180 * $dbu)}]
  if {$reach < $end} {
    lappend gaps [format "%s %.2f to %.2f" $side [um $reach] [um $end]]
  }
}
result [expr {[llength $gaps] == 0}] pads:ring "gaps in the pad ring: $gaps"

# Feed the grid only at core supply pads
# Every core supply shape outside the core ring must lie on a supply pad of
# its own net.
set outside_ring [expr {round(40.0 * $dbu)}]
set fed {}
set stray {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMin] >= $core_x0 - $outside_ring && [$box xMax] <= $core_x1 + $outside_ring
          && [$box yMin] >= $core_y0 - $outside_ring && [$box yMax] <= $core_y1 + $outside_ring} {
        continue
      }
      set home ""
      dict for {pad place} $pads {
        set pad_box [[lindex $place 2] getBBox]
        if {[regexp "^pad_[string tolower $name]_" $pad] && [overlaps $box [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]]} {
          set home $pad
        }
      }
      if {$home eq ""} {
        lappend stray [format "%s %.1f %.1f" $name [um [$box xMin]] [um [$box yMin]]]
      } else {
        dict set fed $home 1
      }
    }
  }
}
result [expr {[llength $stray] == 0}] grid:feeds "supply shapes outside the ring off a core supply pad: [lrange $stray 0 4]"
result [expr {[dict size $fed] == 10}] grid:pads "[dict size $fed] of 10 core supply pads feed the ring: [lsort [dict keys $fed]]"

# Keep the grid on its layers
# Cell rails are Metal1, Metal5 straps stay over the macros (short Metal5
# landings of the via stacks aside), the ring and mesh are TopMetal1 and
# TopMetal2, and the right-edge corridor beside the trace column has no
# grid via on Metal2 to Metal4.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set bad_layer {}
set corridor_vias 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {[$box xMax] > $core_x1 && [$box yMax] > $notch_y1 && [$box yMin] < $core_y1
            && $bottom in {Metal1 Metal2 Metal3 Metal4}} {
          incr corridor_vias
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "Metal5" && max([$box getDX], [$box getDY]) > 10.0 * $dbu} {
        set covered 0
        # The macro grid is built over the macro's boundary, and carried
        # r07's straps 4.46 um past the left edge of the candidate table,
        # so a strap may pass a macro's edge by up to 5 um.
        set overhang [expr {round(5.0 * $dbu)}]
        foreach macro $macro_boxes {
          if {[$box xMin] >= [$macro xMin] - $overhang && [$box xMax] <= [$macro xMax] + $overhang
              && [$box yMin] >= [$macro yMin] - $overhang && [$box yMax] <= [$macro yMax] + $overhang} {
            set covered 1
          }
        }
        if {!$covered} {
          lappend bad_layer [format "Metal5 %.1f %.1f" [um [$box xMin]] [um [$box yMin]]]
        }
      } elseif {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
        lappend bad_layer [format "%s %.1f %.1f" $layer [um [$box xMin]] [um [$box yMin]]]
      }
    }
  }
}
result [expr {[llength $bad_layer] == 0}] grid:layers "supply wires off their layers: [lrange $bad_layer 0 4]"
result [expr {$corridor_vias == 0}] grid:corridor "$corridor_vias grid vias on Metal2 to Metal4 in the right-edge corridor"

# Check the macros
# Each macro's role, orientation and pin edge follow the floorplan: the
# trace pairs and the model pair face their channels, the candidate tables
# face down.
set roles {
  trace0 {R0 bottom} trace1 {MX top} trace2 {R0 bottom} trace3 {MX top}
  model0 {MX top} model1 {R0 bottom} cand {R0 bottom}
}
set macro_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match RM_IHPSG13_* $master]} {
    continue
  }
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {u_(model[01]|trace[0-3])\.} $name -> role]} {
    dict set macro_of $role $inst
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [regexp {u_cand\\?\[(\d+)\\?\]} $name -> lane]} {
    dict set macro_of cand$lane $inst
  } else {
    result 0 macros:roles "macro $name of $master has no role"
  }
}
result [expr {[dict size $macro_of] >= 7}] macros:count "[dict size $macro_of] macros: [lsort [dict keys $macro_of]]"

dict for {role inst} $macro_of {
  lassign [dict get $roles [expr {[string match cand* $role] ? "cand" : $role}]] orient edge
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_shape [$iterm getBBox]
    if {$pin_box eq ""} {
      set pin_box [list [$pin_shape xMin] [$pin_shape yMin] [$pin_shape xMax] [$pin_shape yMax]]
    } else {
      lassign $pin_box a b c d
      set pin_box [list [expr {min($a, [$pin_shape xMin])}] [expr {min($b, [$pin_shape yMin])}] [expr {max($c, [$pin_shape xMax])}] [expr {max($d, [$pin_shape yMax])}]]
    }
  }
  lassign $pin_box px0 py0 px1 py1
  set margin [expr {round(2.0 * $dbu)}]
  set pin_edge mixed
  if {$py1 - [$box yMin] <= $margin} {
    set pin_edge bottom
  } elseif {[$box yMax] - $py0 <= $margin} {
    set pin_edge top
  } elseif {$px1 - [$box xMin] <= $margin} {
    set pin_edge left
  } elseif {[$box xMax] - $px0 <= $margin} {
    set pin_edge right
  }
  set inside_core [expr {[$box xMin] >= $core_x0 && [$box yMin] >= $core_y0 && [$box xMax] <= $core_x1 && [$box yMax] <= $core_y1}]
  result [expr {[$inst getOrient] eq $orient && $pin_edge eq $edge && $status in {FIRM LOCKED COVER} && $inside_core}] macros:$role \
    [format "%s %s, pins on the %s edge, %s, at %.2f %.2f" [$inst getName] [$inst getOrient] $pin_edge $status [um [$box xMin]] [um [$box yMin]]]
}

# Check macro positions against the edges and channels
proc macro_box {role} {
  upvar macro_of macro_of
  if {![dict exists $macro_of $role]} {
    return ""
  }
  return [[dict get $macro_of $role] getBBox]
}
set tolerance [expr {round(1.0 * $dbu)}]
set channel_low [expr {round(135.0 * $dbu)}]
set channel_high [expr {round(145.0 * $dbu)}]
if {[macro_box trace3] ne "" && [macro_box model0] ne ""} {
  set column_ok 1
  foreach role {trace0 trace1 trace2 trace3} {
    if {abs([[macro_box $role] xMax] - $core_x1) > $tolerance} {
      set column_ok 0
    }
  }
  result $column_ok macros:column "trace column flush with the core's right edge"
  result [expr {abs([[macro_box trace3] yMin] - $notch_y1) <= $row_height}] macros:notch_top \
    [format "T3 bottom at %.2f, notch top at %.2f" [um [[macro_box trace3] yMin]] [um $notch_y1]]
  result [expr {abs([[macro_box model0] xMax] - $notch_x0) <= $row_height && abs([[macro_box model1] xMax] - $notch_x0) <= $row_height}] macros:notch_left \
    [format "model pair right edge at %.2f, notch left at %.2f" [um [[macro_box model0] xMax]] [um $notch_x0]]
  foreach {upper lower} {trace0 trace1 trace2 trace3 model1 model0} {
    set gap [expr {[[macro_box $upper] yMin] - [[macro_box $lower] yMax]}]
    result [expr {$gap >= $channel_low && $gap <= $channel_high}] macros:channel_$upper [format "channel of %.2f um between %s and %s" [um $gap] $upper $lower]
  }
  set gap [expr {[[macro_box trace1] yMin] - [[macro_box trace2] yMax]}]
  # Over 3 um, so that sign-off's black-box layout of one macro keeps no
  # well shape for the other (see flow/macro_placement.tcl); under a row
  result [expr {$gap > round(3.0 * $dbu) && $gap <= $row_height}] macros:back_to_back [format "T1 and T2 %.2f um apart (over 3.00, at most one row)" [um $gap]]
  set lift [um [expr {[[macro_box model0] yMin] - $core_y0}]]
  result [expr {$lift >= 60.0 && $lift <= 80.0}] macros:model_lift [format "M0 %.2f um off the core's bottom edge" $lift]
}
dict for {role inst} $macro_of {
  if {[string match cand* $role]} {
    result [expr {abs([[$inst getBBox] yMax] - $core_y1) <= $tolerance}] macros:top_$role "[$inst getName] flush with the core's top edge"
  }
}

# Trace the scan chains
# Each chain runs from its scan_in pad through SCD pins, buffers and
# lockup latches to a gate with test_mode at its scan_out pad.
proc chain_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && $out ne ""} {
        lappend found {*}[chain_successors $out]
      }
    } elseif {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
      lappend found $inst
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![$master isBlock] && ![$master isPad]
      && ![string match sg13g2_*lgcp* [$master getName]] && ![string match scan_lockup_* [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
result [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] scan:flops \
  "$scan_flops scan flops, [llength $plain_flops] other registers [lrange $plain_flops 0 3]"

set lengths {}
set chained 0
set chain_errors {}
for {set k 0} {$k < 4} {incr k} {
  set pad [$block findInst pad_scan_in_$k]
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend chain_errors "chain $k breaks after [llength $next] successors at step $step"
      break
    }
    set inst [lindex $next 0]
    if {[string match scan_out_gate_* [$inst getName]]} {
      # Repair may buffer the gate's output on its way to the pad (r07h's
      # ECO put wire21449 after scan_out_gate_2): follow single buffers.
      set out [[$inst findITerm X] getNet]
      for {set hop 0} {$hop < 8 && $out ne "NULL"} {incr hop} {
        set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          break
        }
        set out [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      set pad_pin [[$block findInst pad_scan_out_$k] findITerm c2p]
      # Repair may also buffer the test_mode pad's output on its way to the
      # gate (r08's ECO put slew_mend buffers after pad_test_mode/p2c):
      # follow single buffers back from the gate's A pin.
      set gate_mode [[$inst findITerm A] getNet]
      for {set hop 0} {$hop < 8 && $gate_mode ne "NULL"} {incr hop} {
        set driver ""
        foreach iterm [$gate_mode getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
          break
        }
        set gate_mode [[$driver findITerm A] getNet]
      }
      if {$out ne [$pad_pin getNet] || $gate_mode ne [[[$block findInst pad_test_mode] findITerm p2c] getNet]} {
        lappend chain_errors "chain $k ends at [$inst getName], not gated by test_mode into scan_out\[$k\]"
      }
      set ended 1
      break
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr length
      set last [$inst getName]
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$ended && [string match *first_stage* $last]} {
    lappend chain_errors "chain $k ends on synchronizer stage $last"
  }
  lappend lengths $length
  incr chained $length
}
result [expr {[llength $chain_errors] == 0}] scan:chains "chains of $lengths flops [lrange $chain_errors 0 3]"
result [expr {$chained == $scan_flops}] scan:coverage "$chained of $scan_flops scan flops on a chain"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {$longest - $shortest <= 2}] scan:balance "chain lengths $shortest to $longest"

# Keep signals on their layers
set high_layers {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  foreach segment [wire_segments $wire] {
    if {[lindex $segment 0] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      lappend high_layers "[$net getName] on [lindex $segment 0]"
      break
    }
  }
}
result [expr {[llength $high_layers] == 0}] routing:layers "signal wires above Metal5: [lrange $high_layers 0 4]"

puts "check_floorplan: $checks checks, $failures failed"
exit [expr {$failures > 0}]
