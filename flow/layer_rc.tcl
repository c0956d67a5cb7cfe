# Layer parasitics of the flow's wire estimates
#
# Read by every flow stage in place of the platform's file when
# BALLINA_LAYER_RC=fitted (config.mk); off by default until a clean-checkout
# sign-off has run with it. Trial r10_rc2 (runs table) ran global and
# detailed routing with it from r10's tree: the flow's own routed database
# read -0.22 ns of setup at func slow on the ECO's extraction, where r10's
# read -1.89 ns. The ECO stage on that database (trial r10_rc2_eco) ended
# at -2.25 ns, on a chain of 43 buffers that its second pass's setup repair
# built on one path, so the file is not yet the flow's default.
#
# The kit's flow file (the platform's setRC.tcl) is read first, for its
# wire and via figures. Each routing layer's capacitance is then replaced
# by a figure fitted to the kit's extraction rules on this design
# (scripts/fit_layer_rc.py: a least-squares fit of each routed net's
# extracted capacitance to its wire length per layer, over the 22,310 nets
# longer than 20 um of r10's flow-routed layout; probe r10_rc, runs table),
# and scaled per corner as sign-off scales its extraction (slow 1.12, fast
# 0.88, as the ECO stage does); a session without those corners takes the
# fit unscaled. The platform's figure for Metal5 is half the extraction's
# (0.0857 against 0.175 fF/um), and the global route puts the long nets
# round the macros on Metal5: the repair after global routing saw them at
# about half their capacitance, and r10's worst path at the flow's own
# final database ran through two such nets, estimated at 141 and 146 fF
# and extracted at 250 and 259 fF.
#
# set_layer_rc sets a layer's resistance and capacitance together (a figure
# left out is taken as 0), so each layer keeps the platform file's
# resistance, read from its set_layer_rc line.
set ballina_platform_rc $::env(PLATFORM_DIR)/setRC.tcl
source $ballina_platform_rc
set ballina_layer_cap {
  Metal2 1.258e-04
  Metal3 1.570e-04
  Metal4 1.595e-04
  Metal5 1.751e-04
}
set ballina_rc_file [open $ballina_platform_rc]
set ballina_rc_text [read $ballina_rc_file]
close $ballina_rc_file
foreach {layer cap} $ballina_layer_cap {
  if {![regexp -line "^\\s*set_layer_rc\\s+-layer\\s+$layer\\s+-resistance\\s+(\\S+)\\s" $ballina_rc_text -> res]} {
    error "layer_rc.tcl: no set_layer_rc -layer $layer -resistance line in $ballina_platform_rc"
  }
  set ballina_layer_res($layer) $res
  set_layer_rc -layer $layer -resistance $res -capacitance $cap
}
foreach {ballina_corner ballina_scale} {slow 1.12 fast 0.88} {
  if {[sta::find_scene $ballina_corner] eq "NULL"} {
    continue
  }
  foreach {layer cap} $ballina_layer_cap {
    set_layer_rc -layer $layer -resistance $ballina_layer_res($layer) \
      -capacitance [expr {$cap * $ballina_scale}] -corner $ballina_corner
  }
}
