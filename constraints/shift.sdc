# Scan shift mode

# Select clk everywhere
# test_mode high passes clk through every clock mux and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Leave scan_en free
# scan_en is timed with the other tester inputs, so that its change between
# the last shift edge and the capture edge, and back, is checked at the
# scan flops' SCE pins and the clock gates' test enables.

# Hold the BIST start pad
# The tester holds bist_start low during scan.
set_case_analysis 0 [get_ports bist_start]
