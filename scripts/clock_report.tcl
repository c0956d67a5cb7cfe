# Clock tree report

# Read the design at one corner
# BALLINA_ODB names the database after the clock tree, BALLINA_CORNER the
# corner (slow by default) and BALLINA_SPEF optional extracted parasitics.
# One corner is loaded per session, because a generated clock's latency
# mixes corners when several are loaded.
set root [file normalize [file dirname [info script]]/..]
set odb_path [file normalize $::env(BALLINA_ODB)]
set corner slow
if {[info exists ::env(BALLINA_CORNER)]} {
  set corner $::env(BALLINA_CORNER)
}
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_lib io_lib sram_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/$cell_lib.lib
read_liberty $platform/lib/$io_lib.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_corner.lib
}
puts "clock_report: reading $odb_path at the $corner corner"
read_db $odb_path

# Read the functional constraints after the tree
cd $root
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/functional.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(BALLINA_SPEF)] && $::env(BALLINA_SPEF) ne ""} {
  read_spef $::env(BALLINA_SPEF)
} else {
  estimate_parasitics -placement
}
report_wns

# Sort clock sinks by clock and kind
# A sink is a register clock pin, a macro clock pin or a clock gate's input.
# Two kinds of sink are offset on purpose and kept apart from the balanced
# registers: the command clock divider, clocked early because the command
# tree starts at it, and the registers that read a macro's output, which
# the long-wire buffers along the macro edges clock late (the macro itself
# is clocked before them). Both are set out in the plan's clock tree section.
set block [ord::get_db_block]
set readers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[[[$sink getInst] getMaster] isSequential] && ![[[$sink getInst] getMaster] isBlock]} {
        dict set readers [string map {\\ {}} [[$sink getInst] getName]] 1
      }
    }
  }
}
proc sink_kind {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[string match RM_IHPSG13_* $cell]} {
    return macro
  }
  if {[string match sg13g2_*lgcp* $cell]} {
    return gate
  }
  if {[string match *cmd_div\$* $inst]} {
    return divider
  }
  if {[dict exists $::readers [string map {\\ {}} $inst]]} {
    return reader
  }
  return register
}

set arrivals {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    dict lappend arrivals "$clock_name [sink_kind $pin]" [get_property $pin arrival_max_rise]
  }
}

# Report insertion delay and skew
# The balanced registers of each clock are the kind "register"; "all" gives
# every sink of the clock, the offset ones included.
puts [format "\n%-10s %-9s %6s %9s %9s %9s %9s" Clock Sinks Count "Min ns" "Mean ns" "Max ns" "Skew ns"]
set all {}
dict for {key values} $arrivals {
  lassign $key clock_name kind
  dict lappend all $clock_name {*}$values
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-10s %-9s %6d %9.3f %9.3f %9.3f %9.3f" $clock_name $kind [llength $values] $low $mean $high [expr {$high - $low}]]
}
dict for {clock_name values} $all {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-10s %-9s %6d %9.3f %9.3f %9.3f %9.3f" $clock_name all [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Hold the balanced registers to the tree's design targets
# The plan's clock tree section gives, at the typical corner, the largest
# insertion delay and skew of each clock's balanced registers. Targets are
# judged at the typical corner only; other corners are reported.
# BALLINA_CLOCK_TARGETS overrides them as a list of clock, insertion and
# skew in ns.
set targets {clk {3.0 0.8} adc_clk {2.0 0.5} spi_sclk {2.0 0.5} cmd_div {3.0 0.5}}
if {[info exists ::env(BALLINA_CLOCK_TARGETS)]} {
  set targets {}
  foreach {clock_name insertion skew} $::env(BALLINA_CLOCK_TARGETS) {
    dict set targets $clock_name [list $insertion $skew]
  }
}
set missed 0
if {$corner eq "typ"} {
  puts ""
  dict for {clock_name limits} $targets {
    lassign $limits insertion_limit skew_limit
    if {![dict exists $arrivals "$clock_name register"]} {
      puts "clock_report: MISSED $clock_name has no balanced registers"
      incr missed
      continue
    }
    set values [dict get $arrivals "$clock_name register"]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - [tcl::mathfunc::min {*}$values]}]
    set ok [expr {$high <= $insertion_limit && $skew <= $skew_limit}]
    if {!$ok} {
      incr missed
    }
    puts [format "clock_report: %s %s insertion %.3f ns (at most %.3f), skew %.3f ns (at most %.3f)" \
      [expr {$ok ? "MET" : "MISSED"}] $clock_name $high $insertion_limit $skew $skew_limit]
  }
}

# Compare each macro's clock with its read registers
# The read register samples the macro's output, so the macro's clock must
# not arrive later than the register's.
puts [format "\n%-32s %9s %9s %9s %6s" Macro "Clock ns" "Reg min" "Reg max" "Regs"]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set macro_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set register_arrivals {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {[[$sink_inst getMaster] isSequential] && ![[$sink_inst getMaster] isBlock]} {
        lappend register_arrivals [get_property [get_pins [$sink_inst getName]/CLK] arrival_max_rise]
      }
    }
  }
  if {[llength $register_arrivals] == 0} {
    puts [format "%-32s %9.3f %9s %9s %6d" $name $macro_arrival - - 0]
    continue
  }
  puts [format "%-32s %9.3f %9.3f %9.3f %6d" $name $macro_arrival \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] [llength $register_arrivals]]
}

if {$missed} {
  puts "clock_report: $missed clock target(s) missed"
  exit 1
}
