# Hand-off views

# Read the final design
# BALLINA_ODB names the final database, BALLINA_VIEWS the output folder,
# BALLINA_CORNER the corner whose timing model this session writes and
# BALLINA_SPEF_DIR the folder of sign-off's extracted parasitics. One
# corner is loaded per session, because with several loaded every model
# gets the slow corner's delays.
set root [file normalize [file dirname [info script]]/..]
set odb_path [file normalize $::env(BALLINA_ODB)]
set views [file normalize $::env(BALLINA_VIEWS)]
set corner $::env(BALLINA_CORNER)
set spef [file normalize $::env(BALLINA_SPEF_DIR)/$corner.spef]
foreach path [list $odb_path $spef] {
  if {![file exists $path]} {
    puts "write_views: FAIL $path does not exist"
    exit 1
  }
}
set corner_files {
  slow_1p08V_125C  {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C    {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C  {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_lib io_lib sram_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/$cell_lib.lib
read_liberty $platform/lib/$io_lib.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/${macro}_$sram_corner.lib
}
puts "write_views: reading $odb_path for $corner"
read_db $odb_path
file mkdir $views

# Write the corner-free views once
# The typical session also writes the abstract, the netlist without and
# with supply pins, and the constraints of each mode.
if {[string match typ* $corner]} {
  write_abstract_lef $views/ballina_chip.lef
  write_verilog $views/ballina_chip.v
  write_verilog -include_pwr_gnd $views/ballina_chip_pg.v
  foreach {mode files} {
    func    {constraints/func.sdc constraints/functional.sdc}
    bist    {constraints/bist.sdc constraints/functional.sdc}
    shift   {constraints/shift.sdc constraints/test.sdc}
    capture {constraints/capture.sdc constraints/test.sdc}
  } {
    set out [open $views/ballina_chip_$mode.sdc w]
    puts $out "# Ballina-MPC constraints, $mode mode, joined from [join $files {, }] by write_views.tcl"
    foreach file $files {
      set in [open $root/$file]
      puts $out [read $in]
      close $in
    }
    close $out
  }
  puts "write_views: wrote LEF, both netlists and four SDC files"
}

# Write the timing model
# The functional constraints after the tree, with the parasitics that
# sign-off extracted for this corner. The board driving cell is left out:
# write_timing_model would count its delay into the clock latency and so
# into every arc of the model, and the board that integration gives the
# chip drives its pads with its own parts. Every other line is read as
# sign-off reads it.
cd $root
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set in [open constraints/functional.sdc]
set lines [split [read $in] "\n"]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
  puts "write_views: FAIL expected one set_driving_cell line in constraints/functional.sdc, found [expr {[llength $lines] - [llength $kept]}]"
  exit 1
}
set out [file tempfile sdc_path ballina_views.sdc]
puts $out [join $kept "\n"]
close $out
read_sdc $sdc_path
file delete $sdc_path
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name ballina_chip_$corner $views/ballina_chip_$corner.lib
puts "write_views: wrote $views/ballina_chip_$corner.lib"
