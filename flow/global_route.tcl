# Repair after global routing

# Repair setup only
# The flow repairs slew, capacitance and setup on the global route's
# parasitics, which follow the detours round the macros that placement's
# estimates miss (r06: 245 slew misses left at the slow corner after the
# ECO stage, up to 6.3 ns, on nets that the estimates drew over the model
# macros). Hold is left to the tree stage and to the ECO stage, which loads
# one corner at a time. With both corners loaded, a trial on r06's tree
# found 4,684 hold endpoints down to -1.43 ns at global route, mostly on
# scan enable and scan data pins that every sign-off mode holds or times
# at the scan clock, and its hold repair had not converged after 20
# iterations in 7 minutes.
proc ::repair_timing_helper {args} {
  # A 0.1 ns setup margin here only: at the tree stage the same margin left
  # hold repair stalled at -1.916 ns for over 1,000 iterations in r07.
  set additional_args {-setup -setup_margin 0.1}
  append_env_var additional_args SETUP_MOVE_SEQUENCE -sequence 1
  append_env_var additional_args TNS_END_PERCENT -repair_tns 1
  append_env_var additional_args SKIP_PIN_SWAP -skip_pin_swap 0
  append_env_var additional_args SKIP_GATE_CLONING -skip_gate_cloning 0
  append_env_var additional_args SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
  append_env_var additional_args SKIP_LAST_GASP -skip_last_gasp 0
  append_env_var additional_args SKIP_VT_SWAP -skip_vt_swap 0
  append_env_var additional_args SKIP_CRIT_VT_SWAP -skip_crit_vt_swap 0
  append_env_var additional_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  lappend additional_args {*}$args -verbose
  log_cmd repair_timing {*}$additional_args
}
utl::info FLW 930 "Repair after global routing: slew, capacitance and setup."
