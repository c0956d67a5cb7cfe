include = "signoff/ballina.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder, its variant and the layout stage judged. The
# signed-off layout is the ECO variant's; -D variant=base -D stage=3_place
# checks the placed design, -D work=NAME another run's folder.
[vars]
work = "flow"
variant = "eco"
stage = "6_final"
power_run = "test=workload"
power_from = "peak_from_ns"
power_to = "peak_to_ns"

[files]
synth = "build/$work/results/ihp-sg13g2/ballina/base/1_2_yosys.v"
odb = "build/$work/results/ihp-sg13g2/ballina/$variant/$stage.odb"
gds = "build/$work/results/ihp-sg13g2/ballina/$variant/ballina_final.gds"

# DRC decks
# The kit's extra rules are left out, as at a release of over 10,000
# cells. On r05's full run their first part alone ran 19,361 s on one core
# (the rest of sign-off took 1.6 h), which no run within the 5-hour budget
# of make signoff can hold. make drc-every runs every deck, the extra rules
# included, through signoff/ballina_decks.toml.
[decks]
extra_rules = false

# SRAM models
# The PDK's behavioural core stands behind a wrapper in which the BIST run of
# the testbench plants a stuck cell, to show that BIST finds it.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

# Pad cells join each corner's standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Timing modes
# Each mode's case analysis is read first, so the port budgets count from
# the registers that the mode's clocks reach.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/functional.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/functional.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/test.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/test.sdc"]

# Idle scan inputs in the functional modes
# scan_en is held low there, and the flow gives the scan data inputs half a
# core period so that it repairs the shift paths.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

# Board drivers
# Every input, clocks too, is driven as by a 4x buffer at the pad.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Clock-domain crossings

# SPI registers on the pad reset
# The SPI clock runs only while spi_cs_n is low, so these registers take
# rst_n directly. The host starts no transfer until rst_n has been high for
# its minimum time, and the release is timed as a recovery check.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_target.*"]
reason = "SPI registers have no free-running clock; no transfer starts within the reset's minimum release time"

# Reset bypass in test mode
# test_mode bypasses the reset synchronizers, so in scan the tester drives
# every flop's reset straight from the pad, between capture cycles.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "reset synchronizers bypassed in test mode; the tester changes rst_n only with the scan clock stopped"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clock_reset.link_reset"]
modes = ["func", "bist"]
reason = "the pad reset and the registered link soft reset are released through a synchronizer in each domain"

# Asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["bist_start", "trip", "sync"]
reason = "asynchronous board and test pins"

# Trip latch
# A trip pulse shorter than a clock period sets the latch directly, and the
# latch output is synchronized before the core uses it.
[[crossing]]
scheme = "other"
from = ["trip"]
to = ["u_core.u_host_bridge.trip_latched"]
reason = "asynchronous set of the trip latch, whose output passes u_trip_latch_sync"

# Board strap
[[crossing]]
scheme = "static"
from = ["leg_id"]
reason = "board strap, fixed while powered"

# ADC FIFO pointers and SPI request toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_receiver.read_gray", "u_core.u_adc_receiver.write_gray", "u_core.u_adc_receiver.write_binary[3]", "u_core.u_spi_target.request_toggle"]
reason = "Gray-coded FIFO pointers (the write pointer's top bit is shared with its binary count) and the SPI request toggle"

# ADC FIFO words and SPI hand-off register
[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_receiver.fifo_word", "u_core.u_spi_target.request_read", "u_core.u_spi_target.request_address", "u_core.u_spi_target.request_write_data"]
reason = "a FIFO word is read only after the synchronized write pointer passes it; the hand-off register is held from before its toggle until the next request"

# SPI read data
# The core writes the read data register within a few cycles of the
# synchronized request, and the SPI target loads it at edge 24 of the read,
# after the dummy bits that the interface specification requires.
[[crossing]]
scheme = "other"
from = ["u_core.u_host_bridge.spi_read_data"]
to = ["u_core.u_spi_target.shift_out"]
reason = "read data is written long before edge 24 of the transfer and held while it is loaded"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# Scan stitching
# The flow swaps every flop for its scan twin and stitches the chains after
# global placement. The scan ports stand in the RTL, with outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their test_mode gates on scan_out are added in the flow"

# Power workload
# The window covers only the cycles in which the lane runs, so its burst
# current is not averaged over idle cycles. The BIST variant takes
# -D power_run=test=bist -D power_from=bist_from_ns -D power_to=bist_to_ns.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Output pads at the board load
[[timing.macro_pin]]
name = ["pad_cmd_clk/pad", "pad_cmd_frame/pad", "pad_cmd_data_*/pad", "pad_spi_miso/pad", "pad_alert/pad", "pad_scan_out_*/pad"]
reason = "the pads' Liberty capacitance and slew limits lie below the 5 pF board load that their tables cover; the SDC holds these pins to 6 pF and 10 ns"

# Command clock divider
# The divider is clocked from high in the clk tree, by the depth of the
# command tree below it, so that the cmd_div registers and the forwarded
# cmd_clk arrive with the clk registers. In the test modes it is one of the
# registers on the reset port's paths, 2 ns earlier than their mean.
[[timing.offset]]
name = ["u_core.u_clock_reset.cmd_div$_DFF_PN0_"]
reason = "clocked early by the command tree's depth, so that the command registers and the forwarded clock align with clk"
