# Timing ECO on the routed database
#
# One round repairs one corner: the slow corner's slew, capacitance, setup
# and hold, or the fast corner's hold. One corner is loaded per session,
# because with two loaded the generated clocks' latency mixes them and the
# repair chases hold misses that sign-off, one corner at a time, does not
# see (record r04).
#
# An editing round only edits: it writes the nets whose pins it changed to
# a list. A routing round takes that list with its own changes and routes
# them all once. The stage makes two passes of editing rounds, each ended
# by a routing round (flow/Makefile.inc): the second pass repairs on the
# extraction of the first pass's routed wires, which its placement
# estimates had read 1.4 ns too fast in r07h. A detailed route over an
# earlier route's new wires stopped on DRT-1010 (non-orthogonal wires) in
# r04; route_changed below removes the wires that the router names and
# routes again.
#
# Environment:
#   BALLINA_ODB      database read, routed by the flow
#   BALLINA_ECO      database written
#   BALLINA_SDC      the flow's joined constraints
#   BALLINA_CORNER   slow or fast
#   BALLINA_SPEF     the round's extraction, which a session with
#                    BALLINA_EXTRACT set writes
#   BALLINA_CHANGED  list of changed nets: written by an editing round,
#                    read by a routing round
#   BALLINA_CHANGED_OUT  where a routing round writes every net it routed
#   BALLINA_EARLIER  the earlier editing rounds' list, which an editing round
#                    adds to its own
#   BALLINA_ROUTE    1 for a routing round
#   BALLINA_SETUP_MARGIN  setup margin of the slow corner's repair, in ns
#   BALLINA_REPORT_ONLY  set to report the corner's timing and stop
#   BALLINA_MEND_ONLY    set for a slow round that only buffers the pins
#                    over or near their capacitance and slew limits and
#                    the slow stages of paths within the setup margin
#   BALLINA_SETUP_ONLY   set for a slow round that repairs slew,
#                    capacitance and setup but leaves hold alone
#   BALLINA_SKIP_ANTENNA set for a routing round that a later routing round
#                    follows: antennas are left to that round
#   BALLINA_MACRO_DIODES set for the routing round that puts a diode beside
#                    every macro input and every gate that a macro drives
#   BALLINA_CAP_MARGIN   capacitance margin of the slow round's repair_design
#                    and of the buffers that mend what it leaves, in
#                    percent of each pin's limit (default 0)
#   BALLINA_STAGE_LIMIT  a slow round buffers the nets of stages slower than
#                    this, in ns, on paths within its setup margin
#                    (default 0.8)
#   BALLINA_CHAIN_LIMIT  a slow round takes out chains of more new buffers
#                    than this in series (default 4)
#   BALLINA_CLOCK_WIRE   a slow round buffers clock sinks whose wire from
#                    their driver takes longer than this at the slow corner,
#                    in ns (default: none)
#   BALLINA_CLOCK_SLEW   a slow round buffers register clock pins whose slew
#                    at the slow corner exceeds this, in ns (default: none)
#   HOLD_SLACK_MARGIN, FILL_CELLS, FASTROUTE_TCL, RCX_RULES as in the flow
#
# Only new and resized cells move. A net whose pins change or move loses
# its wires and is routed again; every other net keeps its wires.

set corner $::env(BALLINA_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_lib io_lib sram_corner
read_liberty $platform/lib/$cell_lib.lib
read_liberty $platform/lib/$io_lib.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_corner.lib
}
read_db $::env(BALLINA_ODB)
# Fill cells are taken out so that new and resized cells find room, before
# the wires are estimated (an odb edit after it is refused, EST-0104).
remove_fillers
set ::clock_tree_built 1
read_sdc $::env(BALLINA_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# Wires are estimated first, so that the repair can estimate the nets it
# changes; extracted parasitics then replace the estimates on every routed
# net. Without the estimates, repair_timing stopped 0.72 ns short in r04's
# first round, and reached +0.05 ns with them.
#
# Each round reads an extraction of the layout it reads, made with the
# kit's nominal rules in a session of its own (BALLINA_EXTRACT), with
# coupling and ground capacitance scaled as sign-off scales them for its
# slow (1.12) and fast (0.88) corners. With the nominal extraction alone,
# r04's ECO saw +0.04 ns of fast hold where sign-off found -0.16 ns. The
# extraction rewrites the router's wires in the database (r05's second
# round then stopped on DRT-1010 in 30 nets), so no session that writes the
# database extracts before it writes.
set cap_scale [dict get {slow 1.12 fast 0.88} $corner]
if {[info exists ::env(BALLINA_EXTRACT)]} {
  # Nets that an editing round changed keep stale wires until they are
  # routed; they are left out here and estimated. Extracted with their old
  # wires they came out with no connections, which read_spef refuses
  # (STA-1670 in r05).
  if {[info exists ::env(BALLINA_CHANGED)]} {
    foreach name [split [string trim [read [open $::env(BALLINA_CHANGED)]]] "\n"] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $cap_scale -gndc_factor $cap_scale
  write_spef $::env(BALLINA_SPEF)
  puts "eco: wrote $::env(BALLINA_SPEF) at the $corner corner's scale"
  exit 0
}
# Start the incremental global route
# The routing round starts it before any edit, so that every net changed
# from here on is routed again, and before the wires are estimated, since
# the estimates refuse the odb edits below in a later repair (EST-0104).
set block [ord::get_db_block]
set route [expr {[info exists ::env(BALLINA_ROUTE)] && $::env(BALLINA_ROUTE)}]
if {$route} {
  source $::env(FASTROUTE_TCL)
  # Nets that an earlier session changed are taken off their pins while the
  # incremental route starts and joined again at once, so that it routes
  # them as new nets. Marked by taking one pin off and on after the start,
  # 64 of r05's 282 such nets got no guides, since their pins had not moved,
  # and the bounding-box guides then given to them ran over the SRAMs: the
  # detailed route's first pass had 1,961 Metal4 shorts with the grid and
  # the macros.
  set detached {}
  foreach name [split [string trim [read [open $::env(BALLINA_CHANGED)]]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    lappend detached $net $iterms
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
  global_route -start_incremental
  foreach {net iterms} $detached {
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  puts "eco: [expr {[llength $detached] / 2}] nets of earlier rounds joined again after the start of the incremental route"
}
estimate_parasitics -placement
read_spef $::env(BALLINA_SPEF)
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_sighold}]

proc eco_report {label} {
  puts "eco: $label, $::corner corner"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
}
eco_report "before"
if {[info exists ::env(BALLINA_REPORT_ONLY)]} {
  exit 0
}

# Mend hold misses that repair_timing leaves
# repair_timing -hold left scan_in[0] to its chain's first flop 0.9 ns short
# in r05's tree stage, and 0.73 ns at the slow corner in r04's routed
# layout. A delay cell goes in front of each endpoint that still
# misses, where its setup slack allows, until it passes or has four.
proc hold_load_pin {pin} {
  if {[get_property $pin direction] eq "input" && [string first "/" [get_full_name $pin]] >= 0} {
    return $pin
  }
  # An output port: the delay goes in front of its pad's core pin
  set block [ord::get_db_block]
  set bterm [$block findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    set core [$pad findITerm c2p]
    if {$core ne "NULL"} {
      return [sta::find_pin [$pad getName]/c2p]
    }
  }
  return ""
}
proc mend_hold {margin} {
  set block [ord::get_db_block]
  set mended 0
  for {set round 1} {$round <= 4} {incr round} {
    # Path ends are gone once the netlist changes: take the pins first
    set ends [lmap path [find_timing_paths -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {get_property $path endpoint}]
    if {[llength $ends] == 0} {
      break
    }
    foreach end $ends {
      set load [hold_load_pin $end]
      if {$load eq ""} {
        puts "eco: no place for a delay cell before [get_full_name $end]"
        continue
      }
      set setup [get_property $end slack_max]
      if {$setup ne "INF" && $setup < 1.5} {
        puts "eco: [get_full_name $end] keeps its hold miss, with [format %.3f $setup] ns of setup slack"
        continue
      }
      set iterm [sta::sta_to_db_pin $load]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $load] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name hold_mend -net_name hold_mend_net
      incr mended
    }
  }
  utl::info FLW 970 "Mended hold with $mended delay cells."
}

# Buffer the slew and capacitance misses that repair_design leaves
# repair_design buffers a net along the straight line between its pins,
# while a routed net that meets a macro goes round it. In r07h the slow
# round's repair_design, on the routed extraction, left 95 of 103 slew
# misses, among them a22oi_1 cells in the channel above trace SRAMs T0 and
# T1 that drive nand gates in the channel below T2 and T3 over 0.3 pF of
# wire round the pair (3.9 ns against 2.5). Each net with a miss gets a
# strong buffer beside its driver, which then drives only that buffer; a
# miss at an SRAM pin, whose limit is 0.6 ns at the slow corner, gets a
# buffer beside the pin instead. Clock nets and the bond pads' nets are
# left alone.
# With a capacitance margin, pins whose load lies within that margin of
# their limit are buffered too. repair_design counts them but buffers a
# routed net on its estimate: in r10's round 7 it found 26 nets within 15%
# of their limits and buffered one, and left
# u_core.u_host_bridge.model_low_word[14]$_DFFE_PN0P_/Q at 295.5 fF on the
# ECO's extraction (its net runs 500 um round the model SRAMs); the wires
# that the last routing round put beside it added 8.4 fF, and the ECO's
# last report and sign-off read 303.9 fF against 300.
proc clamp_to_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin] + 5000), [$core xMax] - 5000)}]
  set y [expr {min(max($y, [$core yMin] + 5000), [$core yMax] - 5000)}]
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
proc mend_slew {cap_margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  if {$cap_margin > 0} {
    # The report lists the pins in order of capacitance slack; it must end
    # on a pin outside the margin, or the list was cut short.
    set count 2000
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_count $count -digits 4
    set text [sta::redirect_string_end]
    set listed 0
    set near 0
    set outside 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> name limit cap]} {
        continue
      }
      incr listed
      if {$cap > $limit * (1.0 - $cap_margin / 100.0)} {
        lappend names $name
        incr near
      } else {
        set outside 1
      }
    }
    if {!$outside} {
      utl::error FLW 974 "The capacitance report listed $listed pins, all within $cap_margin% of their limits; the margin check cannot end."
    }
    utl::info FLW 973 "$near pins within $cap_margin% of their capacitance limits, violators included."
  }
  if {[info exists ::env(BALLINA_SLEW_MARGIN)]} {
    # SRAM inputs within the slew margin of their limit are buffered too:
    # in run r19 u_trace2's A_DIN[4] read 0.566 ns against 0.595 in round
    # 10m and 0.693 ns once round 10n had routed the nets beside it.
    set slew_margin $::env(BALLINA_SLEW_MARGIN)
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 2000 -digits 4
    set text [sta::redirect_string_end]
    set near 0
    set outside 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> name limit slew]} {
        continue
      }
      if {$slew <= $limit * (1.0 - $slew_margin / 100.0)} {
        set outside 1
        continue
      }
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        lappend names $name
        incr near
      }
    }
    if {!$outside} {
      utl::error FLW 977 "The slew report ended within $slew_margin% of every limit; the margin check cannot end."
    }
    utl::info FLW 976 "$near SRAM input pins within $slew_margin% of their slew limits, violators included."
  }
  set nets {}
  set macro_pins {}
  set skipped 0
  foreach name [lsort -unique $names] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      incr skipped
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      incr skipped
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$iterm isInputSignal]} {
      dict set macro_pins $name $iterm
    } else {
      dict set nets [$net getName] $net
    }
  }
  set buffered 0
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [string match "clkbuf*" [[$driver getInst] getName]]} {
      incr skipped
      continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net $name] \
      -location [clamp_to_core $x $y] -buffer_name slew_mend -net_name slew_mend_net
    incr buffered
  }
  dict for {name iterm} $macro_pins {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin $name]] \
      -location [clamp_to_core $x $y] -buffer_name slew_mend -net_name slew_mend_net
    incr buffered
  }
  utl::info FLW 971 "Mended slew and capacitance with $buffered buffers ($skipped reported pins left alone)."
}

# Buffer the clock tree's slow wires
# In run r14 the tree buffer clkbuf_2_3_1_core_clk, in the channel between
# trace SRAMs T1 and T0, drove six leaf buffers spread from y = 1,318 to
# 2,293 um, four of them beyond T0. Routed, five of those wires took 0.45
# to 0.52 ns at the slow corner (0.39 to 0.45 ns at typical, against 0.15
# to 0.18 ns on the tree stage's placement estimates), where no other wire
# of the tree's 10,021 took more than 0.36 ns at slow (probe p30). The 256
# registers under the engine_i clock gate, beyond T0, then arrived 0.807 ns
# after the earliest clk register at typical, against the plan's 0.8 ns of
# skew. Each clock sink whose wire from its driver takes longer than the
# limit at the slow corner is buffered: sinks within 125 um of each other
# share an sg13g2_buf_8 at their centre, fed by a chain of sg13g2_buf_8 no
# more than 250 um apart, each placed clear of the macros. The round's
# setup repair and the later hold rounds see the changed latency.
proc clear_of_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1000.0 - 5}]
    set y0 [expr {[$box yMin] / 1000.0 - 5}]
    set x1 [expr {[$box xMax] / 1000.0 + 5}]
    set y1 [expr {[$box yMax] / 1000.0 + 5}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      # To the nearest edge
      set moves [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
      lassign [lindex $moves 0] distance x y
    }
  }
  return [list $x $y]
}
proc clock_sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc mend_clock_wires {limit} {
  set block [ord::get_db_block]
  set spacing 250.0
  set added 0
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_IOPad* [$master getName]]} {
      continue
    }
    set start [get_property [clock_sta_pin $driver] arrival_max_rise]
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set arrival [get_property [clock_sta_pin $iterm] arrival_max_rise]
      if {$arrival ne "" && $start ne "" && $arrival - $start > $limit} {
        puts "eco: clock wire [$net getName] to [[$iterm getInst] getName] takes [format %.3f [expr {$arrival - $start}]] ns"
        lappend far $iterm
      }
    }
    if {[llength $far] > 0} {
      lappend slow_nets [list $net $driver $far]
    }
  }
  foreach entry $slow_nets {
    lassign $entry net driver far
    lassign [$driver getAvgXY] found ox oy
    set ox [expr {$ox / 1000.0}]
    set oy [expr {$oy / 1000.0}]
    while {[llength $far] > 0} {
      # The first sink and the slow sinks near it form a group
      lassign [[lindex $far 0] getAvgXY] found sx sy
      set group {}
      set rest {}
      foreach iterm $far {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $sx) + abs($y - $sy) <= $spacing / 2 * 1000} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set far $rest
      set gx 0.0
      set gy 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        set gx [expr {$gx + $x / 1000.0 / [llength $group]}]
        set gy [expr {$gy + $y / 1000.0 / [llength $group]}]
      }
      set loads [lmap iterm $group {clock_sta_pin $iterm}]
      set steps [expr {max(1, int(ceil((abs($gx - $ox) + abs($gy - $oy)) / $spacing)))}]
      for {set step $steps} {$step > 0} {incr step -1} {
        set fraction [expr {double($step) / $steps}]
        set location [clear_of_macros [expr {$ox + ($gx - $ox) * $fraction}] [expr {$oy + ($gy - $oy) * $fraction}]]
        set location [clamp_to_core [expr {round([lindex $location 0] * 1000)}] [expr {round([lindex $location 1] * 1000)}]]
        set first [lindex $group 0]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location \
          -buffer_name clock_wire_mend -net_name clock_wire_mend_net
        set buffer [[[$first getNet] getFirstOutput] getInst]
        set loads [list [clock_sta_pin [$buffer findITerm A]]]
        set group [list [$buffer findITerm A]]
        incr added
      }
    }
  }
  utl::info FLW 976 "Mended [llength $slow_nets] clock nets with wires slower than $limit ns with $added buffers."
}

# Buffer the clock pins whose leaf wire is too slow
# r08's leaf clknet_2_0_0_u_core.u_sample_store.g_fill[6].u_v2_gate.gated_clk
# ran from an sg13g2_buf_16 in the channel between trace SRAMs T0 and T1 to
# four flops over 186 fF of routed wire: two of them saw 177 ps of slew at
# the typical corner, against sign-off's 150 ps, and 218 ps at the slow one,
# while no other clock pin of 7,225 saw more than 139 ps at typical. Slews
# at the slow corner were 1.23 times those at typical there. Each leaf net
# whose clock pins exceed the limit at the slow corner gets an sg13g2_buf_8
# at the centre of those pins, which then drives only them; the round's
# setup repair and the later hold rounds see the added latency.
proc mend_clock_slew {limit} {
  set groups {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    puts "eco: clock pin [get_full_name $pin] has [format %.3f $slew] ns of slew on [$net getName]"
    dict lappend groups [$net getName] $pin
  }
  set buffered 0
  dict for {name pins} $groups {
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [clamp_to_core $x $y] \
      -buffer_name clock_slew_mend -net_name clock_slew_mend_net
    incr buffered
  }
  utl::info FLW 972 "Mended clock-pin slew with $buffered buffers."
}

# Buffer the slow stages of the paths that miss setup
# In run r13's layout the paths to u_core.u_lane[0].excess_s10 ran from
# _43470_ (sg13g2_o21ai_1, the kit's only size) in the channel below model
# SRAM M1 to a long-wire buffer 500 um west and back to its load above M1:
# 138 fF of wire, 1.60 ns of gate delay at the slow corner, where 32 of
# the path's 33 later stages take 0.05 to 0.3 ns. repair_timing could not size the gate and
# buffered the wire into chains on its estimates (33 buffers in r13's
# fourth round, -2.57 ns once routed). Each net driven by a stage slower
# than BALLINA_STAGE_LIMIT (0.8 ns unless set) on a path within the setup
# margin gets an sg13g2_buf_16 beside its driver, which then drives only
# that buffer. On the inputs of r13c's seventh round (probe p20) this
# mended six stages of 1.37 to 1.83 ns and took the slow corner from -0.67
# to -0.17 ns on the same extraction, and repair_timing then reached
# +0.14 ns with one buffer and ten resized cells.
proc mend_slow_stages {slack_limit stage_limit {keep_delays 0}} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $slack_limit]
  set nets {}
  foreach path $paths {
    set last ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$last ne "" && [get_property $pin direction] eq "output"} {
        set delay [expr {$arrival - $last}]
        set iterm [sta::sta_to_db_pin $pin]
        if {$delay > $stage_limit && $iterm ne "NULL" && $iterm ne ""} {
          set net [$iterm getNet]
          set master [[$iterm getInst] getMaster]
          if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![$master isBlock]
              && ![string match sg13g2_IOPad* [$master getName]]
              && !($keep_delays && [string match sg13g2_dlygate* [$master getName]])
              && [llength [$net getBTerms]] == 0 && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $iterm
            puts "eco: slow stage [get_full_name $pin] ([$master getName]) [format %.3f $delay] ns on [$net getName]"
          }
        }
      }
      set last $arrival
    }
  }
  dict for {name driver} $nets {
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [sta::find_net $name] \
      -location [clamp_to_core $x $y] -buffer_name stage_mend -net_name stage_mend_net
  }
  utl::info FLW 975 "Mended [dict size $nets] stages slower than $stage_limit ns on paths within $slack_limit ns of setup."
}
# With keep_delays set, the stages of hold delay cells stay as they are. The
# last slow round sets it: in trial r14e that round, with no hold round
# after it, buffered the nets of three sg13g2_dlygate4sd3_1 cells, and
# sign-off then found scan_in[2] to
# u_core.u_host_bridge.infeasible_count[12] 0.035 ns short of hold at fast.
# A fast hold round now follows it (round 10h), and the delay cells stay
# out of its mend all the same, so that the hold round does not undo it.

# Remember every net's pins
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted parasitics
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Break chains of new buffers
# On estimated wires repair_timing can grow a path into a chain of buffers
# that each drive the next alone: in run r13 the ECO's fourth round put 33
# in series on the path to u_core.u_lane[0].excess_s10[48], which gained
# 0.15 ns on its estimates and read -2.57 ns once routed; r10's trial
# r10_rc2_eco built one of 43. Chains of more than BALLINA_CHAIN_LIMIT
# (4 unless set) buffers that this session added are taken out, and the
# slow round then repairs setup again by sizing, pin swaps and cloning.
# On r13's fourth round this took out the 33 and ended at -0.451 ns on the
# estimates, against -0.408 ns with the chain.
set stage_limit [expr {[info exists ::env(BALLINA_STAGE_LIMIT)] ? $::env(BALLINA_STAGE_LIMIT) : 0.8}]
set chain_limit [expr {[info exists ::env(BALLINA_CHAIN_LIMIT)] ? $::env(BALLINA_CHAIN_LIMIT) : 4}]
proc break_chains {masters limit} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    # The buffers of mend_slow_stages stay: each replaces a slow stage
    if {![dict exists $masters [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
        && ![string match stage_mend* [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  set next {}
  set fed {}
  dict for {name inst} $added {
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || $out eq ""} {
      continue
    }
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [llength [$out getBTerms]] == 0 && [dict exists $added [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set fed [lindex $loads 0] 1
    }
  }
  set doomed {}
  set chains 0
  dict for {name inst} $added {
    if {[dict exists $fed $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] > $limit} {
      lappend doomed {*}$chain
      incr chains
    }
  }
  if {[llength $doomed] == 0} {
    return 0
  }
  # remove_buffers reads its arguments as one list of names; a nested list
  # matches nothing, and with no instance it removes every buffer
  remove_buffers {*}$doomed
  puts "eco: took out $chains chains of new buffers, [llength $doomed] buffers, each chain over $limit"
  return 1
}

if {$corner eq "slow" && [info exists ::env(BALLINA_MEND_ONLY)]} {
  # The last slow round mends only, on the routed extraction of every net
  # The nets that round 7's repair_design adds are routed only in round 9,
  # after the last slow repair, which read them on placement estimates. In
  # run r14 two of them, sg13g2_buf_1 cells that repair_design put on nets
  # that run between the trace SRAMs, came out at 325.1 fF against 300
  # with four diodes of round 9 (fanout22718; sign-off's electrical group
  # failed) and at 216 fF and 1.11 ns on the worst setup path
  # (fanout22723; +0.112 ns at slow, where r12 had +0.240). This
  # round buffers such pins and stages beside their drivers and changes
  # nothing else: no repair_design, no repair_timing. A fast hold round
  # follows it and routes its nets (flow/Makefile.inc, round 10h).
  set cap_margin [expr {[info exists ::env(BALLINA_CAP_MARGIN)] ? $::env(BALLINA_CAP_MARGIN) : 0}]
  mend_slew $cap_margin
  mend_slow_stages $::env(BALLINA_SETUP_MARGIN) $stage_limit 1
} elseif {$corner eq "slow"} {
  if {[info exists ::env(BALLINA_CLOCK_WIRE)]} {
    mend_clock_wires $::env(BALLINA_CLOCK_WIRE)
  }
  if {[info exists ::env(BALLINA_CLOCK_SLEW)]} {
    mend_clock_slew $::env(BALLINA_CLOCK_SLEW)
  }
  # A margin leaves room for what the last routing round adds after the
  # last slow repair: in r08 its antenna repair put 13 diodes on net21118,
  # whose driver fanout21119 (sg13g2_buf_1) the second pass's slow round had
  # read at 280.6 fF, and sign-off then found 332.1 fF against 300 at the
  # slow corner (14.5 fF of diode pins and 36 fF more wire).
  set cap_margin [expr {[info exists ::env(BALLINA_CAP_MARGIN)] ? $::env(BALLINA_CAP_MARGIN) : 0}]
  repair_design -cap_margin $cap_margin
  # As after repair_timing below, the nets that repair_design tried keep
  # placement estimates: the extraction is read again before the mend.
  read_spef $::env(BALLINA_SPEF)
  mend_slew $cap_margin
  mend_slow_stages $::env(BALLINA_SETUP_MARGIN) $stage_limit
  repair_timing -setup -setup_margin $::env(BALLINA_SETUP_MARGIN)
  if {[break_chains $masters $chain_limit]} {
    repair_timing -setup -setup_margin $::env(BALLINA_SETUP_MARGIN) -skip_buffering
  }
}
if {![info exists ::env(BALLINA_SETUP_ONLY)]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  # repair_timing leaves placement estimates on nets that it tried and
  # gave back. In r09's last routing round it read the hold of
  # u_core.u_cand[0].u_macro/A_DIN[12] at +0.171 ns after its repair, with
  # place19263 (sg13g2_buf_1) at 0.287 ns where the extraction gives 0.138,
  # so the delay cells below passed it by, and sign-off found -0.0002 ns at
  # fast in every mode. The extraction is read again before them; nets
  # that the repair changed keep their extracted wires from before it.
  read_spef $::env(BALLINA_SPEF)
  mend_hold $::env(HOLD_SLACK_MARGIN)
}

# Put a diode beside each macro input and each gate that a macro drives
# check_antennas reads a macro's pins from its LEF and passes nets that the
# kit's stricter antenna deck, on the GDS with the macro's own layout,
# fails: on release 1.2's layout it read
# u_core.u_cand[0].u_macro/A_BIST_ADDR[7] at 221 on Metal4, against 200,
# and a new route moves such faults to other nets. Each diode starts just
# outside the macro's rows beside the pin, or on the gate's pin, and the
# legalizer below takes it to the nearest free site. The round runs after
# the last hold repair, whose buffers would otherwise part a diode from
# its pin.
proc add_macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set row_gap [expr {round(4.5 * $dbu)}]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets macro $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set sink_master [[$sink getInst] getMaster]
          if {[$sink isInputSignal] && [$sink_master isCore] && [$sink_master getType] ne "CORE_ANTENNACELL"} {
            lappend targets gate $sink
          }
        }
      }
    }
  }

  # Start each diode beside its pin
  # A pin whose net already holds a diode within 30 um keeps it, so that a
  # later round adds diodes only where its buffers parted a pin from one.
  set added {macro 0 gate 0}
  set kept 0
  set reach [expr {30 * $dbu}]
  set count 0
  set ::macro_diodes {}
  foreach {kind iterm} $targets {
    lassign [$iterm getAvgXY] found x y
    set near 0
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lassign [$other getAvgXY] found ox oy
        if {abs($ox - $x) + abs($oy - $y) <= $reach} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      incr kept
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    if {$kind eq "macro"} {
      set box [[$iterm getInst] getBBox]
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      switch $side {
        0 { set x [expr {[$box xMin] - $row_gap - $width}]; set y [expr {$y - $height / 2}] }
        1 { set x [expr {[$box xMax] + $row_gap}]; set y [expr {$y - $height / 2}] }
        2 { set x [expr {$x - $width / 2}]; set y [expr {[$box yMin] - $row_gap - $height}] }
        3 { set x [expr {$x - $width / 2}]; set y [expr {[$box yMax] + $row_gap}] }
      }
    } else {
      set x [expr {$x - $width / 2}]
      set y [expr {$y - $height / 2}]
    }
    while {[$block findInst macro_diode_$count] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $master macro_diode_$count]
    $diode setLocation [expr {max($x, 0)}] [expr {max($y, 0)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend ::macro_diodes $diode $iterm
    dict incr added $kind
  }
  puts "eco: [dict get $added macro] diodes beside macro inputs, [dict get $added gate] beside gates that macros drive, $kept pins with a diode within 30 um already"
}
if {[info exists ::env(BALLINA_MACRO_DIODES)]} {
  add_macro_diodes
}

# Legalize the new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set free 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    incr free
  }
}
puts "eco: $free new or resized cells free to move"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Report how far the legalizer took each diode from its pin
if {[info exists ::macro_diodes] && [llength $::macro_diodes] > 0} {
  set reaches {}
  foreach {diode iterm} $::macro_diodes {
    lassign [[$diode findITerm A] getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found px py
    lappend reaches [expr {(abs($dx - $px) + abs($dy - $py)) / double([$block getDbUnitsPerMicron])}]
  }
  set reaches [lsort -real $reaches]
  set total [llength $reaches]
  puts [format "eco: diode to pin, Manhattan: median %.1f um, 95th percentile %.1f um, farthest %.1f um" \
    [lindex $reaches [expr {$total / 2}]] [lindex $reaches [expr {int(0.95 * ($total - 1))}]] [lindex $reaches end]]
}

# List the changed nets
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed $name
  }
}
puts "eco: [llength $changed] nets changed in this round"
# Leave a routing round early only if no earlier round's net waits for it
# either. Trial r16u's round 10h changed nothing of its own and left the
# 16 nets that round 10 had buffered with their old wires: sign-off's
# antenna check then read 722.9 on net17566 at Metal5.
set waiting 0
if {$route} {
  foreach name [split [string trim [read [open $::env(BALLINA_CHANGED)]]] "\n"] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      incr waiting
    }
  }
}
if {$route && [llength $changed] == 0 && $waiting == 0} {
  write_db $::env(BALLINA_ECO)
  file copy -force $::env(BALLINA_CHANGED) $::env(BALLINA_CHANGED_OUT)
  puts "eco: nothing to repair; wrote $::env(BALLINA_ECO) unchanged"
  exit 0
}
if {!$route} {
  # An editing round after another adds the earlier rounds' list to its own
  if {[info exists ::env(BALLINA_EARLIER)]} {
    foreach name [split [string trim [read [open $::env(BALLINA_EARLIER)]]] "\n"] {
      if {$name ne "" && [lsearch -exact $changed $name] < 0} {
        lappend changed $name
      }
    }
  }
  set out [open $::env(BALLINA_CHANGED) w]
  puts $out [join $changed "\n"]
  close $out
  write_db $::env(BALLINA_ECO)
  puts "eco: wrote $::env(BALLINA_ECO) and the list of changed nets, unrouted"
  exit 0
}

# Reroute the changed nets
# Nets that an earlier round changed and this one did not are routed too;
# the start of the incremental route above has marked them.
set earlier [split [string trim [read [open $::env(BALLINA_CHANGED)]]] "\n"]
foreach name $earlier {
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $changed $name] >= 0} {
    continue
  }
  lappend changed $name
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: rerouting [llength $changed] changed nets"
set out [open $::env(BALLINA_CHANGED_OUT) w]
puts $out [join $changed "\n"]
close $out
global_route -end_incremental -allow_congestion

# Give guides to changed nets that the incremental route left without any
# Chained hold buffers stand side by side, and the incremental global route
# gave such nets no guides, so detailed routing left 32 of them open in
# r04's first ECO. Each gets guides on Metal2 and Metal3 over its pins.
set tech [[ord::get_db] getTech]
set guided 0
set unguided {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2
      || [llength [$net getGuides]] > 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  # Only side-by-side cells get such a guide: a larger box may cross a macro
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span > 20.0 * [$block getDbUnitsPerMicron]} {
    lappend unguided $name
    continue
  }
  set margin [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  set rect [odb::Rect]
  $rect init [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  foreach {layer via} {Metal2 Metal3 Metal3 Metal2} {
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
    $guide setIsConnectedToTerm 1
  }
  incr guided
}
puts "eco: gave guides to $guided nets that had none"
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] changed nets over 20 um have no guides: [lrange $unguided 0 9]"
}

# Route, and route again the nets whose wires the router cannot read
# The router stops on DRT-1010 (non-orthogonal wire) when the region that
# it reroutes holds some of the flow's own wires: 37 of them in r05, on
# nets such as scan_out_gated_3 whose wire is a set of separate paths. Those
# nets lose their wires, keep their guides, and are routed with the rest.
# BALLINA_DRT_ARGS adds options to the detailed route, for example
# -droute_end_iter 1 to see the first pass's violations; BALLINA_ROUTE_PROBE
# stops the session after the first route, writing nothing.
set ::drt_args [expr {[info exists ::env(BALLINA_DRT_ARGS)] ? $::env(BALLINA_DRT_ARGS) : {}}]
proc route_changed {drc} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    puts "eco: detailed route, attempt $attempt, [clock format [clock seconds] -format %H:%M:%S]"
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -verbose 1 {*}$::drt_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set names {}
    foreach {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      error $message
    }
    foreach name $names {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "eco: DRT-1010 names net $name, which the database does not hold"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: DRT-1010 on [llength $names] nets; their wires are removed and the route runs again"
  }
  error "eco: the router still stops on DRT-1010 after four attempts"
}
route_changed $::env(BALLINA_ECO).drc.rpt
if {[info exists ::env(BALLINA_ROUTE_PROBE)]} {
  puts "eco: route probe done; see $::env(BALLINA_ECO).drc.rpt"
  exit 0
}

# Repair antennas on the new wires, as the flow's routing stage does
# r04's first ECO left five hold buffer inputs on Metal2 at ratios of 248
# to 286, against 200.
# A routing round that a later one follows leaves them to it
# (BALLINA_SKIP_ANTENNA): the last routing round checks every net, and each
# repair costs a detailed route of its own (16 minutes in r07h).
# With BALLINA_ANTENNA_MARGIN set, the repair keeps that margin, in
# percent, under the kit's limits. The flow's -ratio_margin applies to
# partial ratios only, and the kit's rules are cumulative (200 on each
# metal), so each layer's cumulative limit is lowered by the margin while
# the round checks and repairs, and restored before the database is
# written. The kit's stricter antenna deck, which does not count a driver
# that only a higher metal joins, put a clock gate of release 1.0 at 200.2
# on Metal4, where this check read 198.97. The first routing round repairs
# with the margin, so that the slow rounds after it see the diodes: in the
# last round, after the last slow repair, 10% put 287 diodes on 144 nets of
# run r13's layout, which no slow round then saw. (r13's slow corner missed
# setup by 2.18 ns at the end, but from a buffer chain of its fourth round,
# which read -2.57 ns before any diode; record r13.)
set antenna_rounds [expr {[info exists ::env(BALLINA_SKIP_ANTENNA)] ? 0 : 3}]
set antenna_margin [expr {[info exists ::env(BALLINA_ANTENNA_MARGIN)] ? $::env(BALLINA_ANTENNA_MARGIN) : 0.0}]
set antenna_limits {}
if {$antenna_rounds > 0 && $antenna_margin > 0} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set limit [$rule getCAR]
    if {$limit > 0} {
      lappend antenna_limits $rule $limit
      $rule setCAR [expr {$limit * (1.0 - $antenna_margin / 100.0)}]
    }
  }
  puts "eco: antenna repair at [expr {100.0 - $antenna_margin}] % of the cumulative limits of [expr {[llength $antenna_limits] / 2}] layers"
}
# Clear the congestion mark of the repair's guides
# repair_antennas routes its nets again without the round's -allow_congestion,
# and the detailed route then refuses the whole layout on one congested guide
# (DRT-0352): run r19's round 10d stopped so after its repair's two diodes,
# where the round's own route beside the SRAM pins' diodes had ended with no
# violation. Each such guide is drawn again unmarked, as -allow_congestion
# leaves the round's own guides.
proc clear_congested_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set old_box [$guide getBox]
      set box [odb::Rect]
      $box init [$old_box xMin] [$old_box yMin] [$old_box xMax] [$old_box yMax]
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set to_term [$guide isConnectedToTerm]
      set jumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
      incr cleared
    }
  }
  puts "eco: $cleared congested guides of the antenna repair drawn again unmarked"
}
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas
  clear_congested_guides
  route_changed $::env(BALLINA_ECO).drc.rpt
}
foreach {rule limit} $antenna_limits {
  $rule setCAR $limit
}
if {$antenna_rounds > 0} {
  puts "eco: [check_antennas] nets over the kit's own antenna limits after the repair"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save, then report on the new wires
# The database is written before extraction, which drops the router's
# patch wires: written after it, r04's ECO had 19,000 Metal2 to Metal4
# minimum-area violations.
write_db $::env(BALLINA_ECO)
puts "eco: wrote $::env(BALLINA_ECO)"
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $cap_scale -gndc_factor $cap_scale
write_spef [file rootname $::env(BALLINA_ECO)].spef
read_spef [file rootname $::env(BALLINA_ECO)].spef
eco_report "after"
