# Timing after the clock tree

# Join the forwarded clock pad to a leaf of the command tree
# The pad leaves with the command registers' own clock, and its load stays
# off the tree's root. On the root it slowed the whole command tree, whose
# registers then arrived 1.45 ns after the clk registers instead of 0.3 ns.
# Of the leaves with room under the fanout limit, the one whose buffer is
# nearest the pad takes it: the lightest leaf, taken in r04, lay 1,140 um
# from the pad.
set block [ord::get_db_block]
set forward_pin [[$block findInst pad_cmd_clk] findITerm c2p]
lassign [$forward_pin getAvgXY] found pad_x pad_y
set forward_leaf [$block findNet $::forward_net]
set forward_distance 1e12
foreach net [$block getNets] {
  if {[string match "clknet_leaf_*_$::forward_net" [$net getName]] && [llength [$net getITerms]] < 9} {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$distance < $forward_distance} {
      set forward_leaf $net
      set forward_distance $distance
    }
  }
}
$forward_pin connect $forward_leaf
utl::info FLW 961 [format "Joined pad_cmd_clk to %s, %.0f um from its buffer." [$forward_leaf getName] [expr {$forward_distance / 1000.0}]]

# Buffer long tree wires
# The tree builder left nets up to 850 um long where registers line an
# SRAM's edge: in r03 the model read registers' clock pins had 658 ps of
# slew at the typical corner, against 150 ps. Where a tree net's end sinks
# (register, gate, macro and pad pins, not the tree's own buffers) lie
# farther than long_wire from its driver, each group of such sinks gets a
# buffer at its centre, fed by a chain of buffers no more than long_wire
# apart. Nets between the tree's own buffers are left as the tree builder
# balanced them.
set ::long_wire 250.0
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc tree_buffer {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match clkload* [[$iterm getInst] getName]]}]
}
proc buffer_far_sinks {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set origin [pin_xy $driver]
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ![tree_buffer $iterm] && [distance $origin [pin_xy $iterm]] > $::long_wire} {
      lappend far $iterm
    }
  }
  set added 0
  while {[llength $far] > 0} {
    # The farthest sink and the far sinks near it form a group
    set seed [lindex [lsort -real -decreasing -index 0 [lmap iterm $far {list [distance $origin [pin_xy $iterm]] $iterm}]] 0 1]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[distance [pin_xy $seed] [pin_xy $iterm]] <= $::long_wire / 2} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [pin_xy $iterm] px py
      set x [expr {$x + $px / [llength $group]}]
      set y [expr {$y + $py / [llength $group]}]
    }
    # Buffer the group, then chain back toward the driver
    set loads [lmap iterm $group {sta_pin $iterm}]
    set steps [expr {int(ceil([distance $origin [list $x $y]] / $::long_wire))}]
    for {set step $steps} {$step > 0} {incr step -1} {
      set fraction [expr {double($step) / $steps}]
      set location [list [expr {[lindex $origin 0] + ($x - [lindex $origin 0]) * $fraction}] \
        [expr {[lindex $origin 1] + ($y - [lindex $origin 1]) * $fraction}]]
      set name longwire_[incr ::long_wire_count]
      set first [lindex $group 0]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
        -buffer_name $name -net_name ${name}_net
      set buffer [[[$first getNet] getFirstOutput] getInst]
      set loads [list [sta_pin [$buffer findITerm A]]]
      set group [list [$buffer findITerm A]]
      incr added
    }
  }
  return $added
}
proc buffer_long_tree_wires {} {
  # Pins joined by odb leave the wire estimates stale, which insert_buffer
  # refuses (EST-0104).
  estimate_parasitics -placement
  set added 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clknet_* [$net getName]]} {
      incr added [buffer_far_sinks $net]
    }
  }
  utl::info FLW 967 "Buffered long tree wires: $added buffers."
}
set ::long_wire_count 0
buffer_long_tree_wires

# Time the built tree
# The constraints are read again with the tree built, so that clocks are
# propagated through it.
set ::clock_tree_built 1
read_sdc $::env(BALLINA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# List the tree nets above a clock pin
# Each entry is a net driven by a buffer of the tree or of its wire repair,
# from the pin's own net up to the net that the root buffer drives. Nets
# already at the kit's fanout limit of 8 are left out.
proc tree_nets_above {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[llength [$net getITerms]] < 9} {
      lappend nets $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc net_arrival {net} {
  set driver [[$net getFirstOutput] getInst]
  return [get_property [get_pins [$driver getName]/X] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Measure the free registers' clock arrival
# The lane's gate and the divider start trees of their own, which the tree
# builder does not balance against the free registers.
set free_arrivals {}
set lane_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_core.u_lane* $name]} {
    lappend lane_arrivals [get_property $pin arrival_max_rise]
  } elseif {![string match *cmd_div* $name]} {
    lappend free_arrivals [get_property $pin arrival_max_rise]
  }
}
set target [mean $free_arrivals]
utl::info FLW 965 [format "Free clk registers: mean arrival %.3f ns." $target]

# Move a gate up the tree
# The gate's clock pin moves to the tree net whose arrival plus the depth of
# the gate's own subtree comes nearest the free registers' mean.
proc move_up {iterm depth target} {
  set best ""
  set best_error 1e9
  foreach net [tree_nets_above $iterm] {
    set error [expr {abs([net_arrival $net] + $depth - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne "" && $best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
  }
  return $best
}

# Clock the lanes' gates earlier
# A lane's 2,346 registers sit behind one gate and arrived 1.3 ns after the
# free registers, which cost that much setup into the selector and hold from
# the register file into the lane.
foreach inst [$block getInsts] {
  if {![string match u_core.u_lane*u_clock_gate* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gate_clock [$inst findITerm CLK]
  set gate_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set depth [expr {[mean $lane_arrivals] - $gate_arrival}]
  set net [move_up $gate_clock $depth $target]
  utl::info FLW 966 [format "Clocked %s from %s, subtree %.3f ns." [$inst getName] [$net getName] $depth]
}

# Clock the divider early
# The command clock tree starts at the divider, so a divider clocked at a
# leaf put every cmd_div register 2.7 ns after the clk registers.
set divider [$block findInst {u_core.u_clock_reset.cmd_div$_DFF_PN0_}]
set command_arrivals {}
foreach pin [all_registers -clock cmd_div -clock_pins] {
  lappend command_arrivals [get_property $pin arrival_max_rise]
}
set divider_arrival [get_property [get_pins [$divider getName]/CLK] arrival_max_rise]
set depth [expr {[mean $command_arrivals] - $divider_arrival}]
set net [move_up [$divider findITerm CLK] $depth $target]
utl::info FLW 964 [format "Clocked the command clock divider from %s, subtree %.3f ns." [$net getName] $depth]

# Buffer a moved gate's clock pin at the end of a long wire
# The nets nearest the root are the longest: in r05 the divider's clock pin
# sat on the net of the clk pad's repair buffer, 780 um from its driver,
# and read 392 ps of slew at typical against 150 ps. A gate whose pin lies
# farther than long_wire from its new net's driver gets a buffer of its own
# beside it, which takes the long wire and alone drives the clock pin.
proc buffer_beside {iterm name} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [distance [pin_xy $driver] [pin_xy $iterm]] <= $::long_wire} {
    return
  }
  lassign [pin_xy $iterm] x y
  estimate_parasitics -placement
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta_pin $iterm]] \
    -location [list $x [expr {$y + 3.78}]] -buffer_name $name -net_name ${name}_net
  utl::info FLW 968 [format "Buffered the clock pin of %s, %.0f um from %s." \
    [[$iterm getInst] getName] [distance [pin_xy $driver] [pin_xy $iterm]] [[$driver getInst] getName]]
}
buffer_beside [$divider findITerm CLK] clkbuf_cmd_div
foreach inst [$block getInsts] {
  if {[string match u_core.u_lane*u_clock_gate* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    buffer_beside [$inst findITerm CLK] clkbuf_lane_gate_[incr ::lane_gate_count]
  }
}

# Report the balanced tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Save the tree before repair
# With BALLINA_TREE_ONLY set the run stops here, to study the tree alone.
write_db $::env(RESULTS_DIR)/4_1_tree.odb
if {[info exists ::env(BALLINA_TREE_ONLY)]} {
  utl::info FLW 962 "Stopped after the clock tree."
  exit 0
}

# Repair and legalize
# With BALLINA_TREE_SETUP_ONLY set, hold is left to the ECO stage, which
# times one corner at a time on the routed layout.
if {[info exists ::env(BALLINA_TREE_SETUP_ONLY)]} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
