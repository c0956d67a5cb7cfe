# Implementation mode

# Select the functional clocks
# test_mode low passes the pad clocks and the divider through every clock mux.
# scan_en is left free, so that its paths to the SCE pins and test enables
# get hold repair against clk in the flow, as in the shift mode.
set_case_analysis 0 [get_ports test_mode]

# Time scan_en from the clock edge
# scan_en reaches 7,192 scan flops and clock gates through a buffer tree of
# several nanoseconds. Shift times it against its 40 ns clock, so here it
# arrives at the edge and the tree gets the rest of the core period.
set_input_delay -clock clk -max 0.0 [get_ports scan_en]
