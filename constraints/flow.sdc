# Implementation mode

# Select the functional clocks
# test_mode low passes the pad clocks and the divider through every clock mux.
# scan_en is left free, so that its paths to the SCE pins and test enables
# get hold repair against clk in the flow, as in the shift mode.
set_case_analysis 0 [get_ports test_mode]

# Give scan_en the shift mode's setup budget
# scan_en is static in the functional modes, and the shift mode times its
# change from 10 ns after clk against the 40 ns scan clock. Against the core
# period here, the slow rounds would speed up the hold delay that the
# test-mode rounds add on its paths into the adc_clk and spi_sclk registers,
# so its setup gets the 30 ns that shift leaves, and its hold stays timed.
set_max_delay 30.0 -from [get_ports scan_en]
