# Ballina-MPC

Ballina-MPC is the controller die for one phase leg of a solid-state
transformer. Every switching half-cycle of 10 us it takes the port voltages
and transformer current of sixteen dual-active-bridge modules from the ADC
aggregator, balances the stack, predicts current and charge for each
candidate triple-phase-shift command, and streams the best feasible command
for each module to the modulator. It is built in IHP SG13G2 at 120 MHz with a
76-pad ring, an L-shaped core and seven SRAM macros, from SystemVerilog
through OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed chip, run r10](runs/routed.png)

The specification (Ballina-MPC specification), the ports, registers and
protocols (Ballina-MPC interface) and the review table (Ballina-MPC design
review) are in doc/, with the pad list (Ballina-MPC pad list) and the integration notes (Ballina-MPC integration notes). Run records are in runs/.

## Targets and results

The figures are from run r10: one `make signoff` in a fresh clone at
commit 147f437 with an empty build folder, unchanged while it ran (record
r10). Sign-off judged the ECO variant with every check but the kit's extra
DRC rules, and compared its figures with runs/signoff.csv (written by r09):
20 of 20 within the record's tolerance. The release run
(`signoff run signoff/ballina.toml --release`) ran on the same layout in
the same clone. Figures that name r09 are from the run before (record r09).

**The design is not signed off.** Run r10 ended SIGNOFF FAIL: 27 groups
passed; electrical failed on one capacitance pin at slow,
u_core.u_host_bridge.model_low_word[14]/Q at 303.9 fF against 300; routing
is open under its pending row (top_layer, a limit that misstates the
requirements: Sign-off, below). Setup and hold pass in every mode and
corner; clocks, DRC (0 items), LVS, IR, power and antennas pass. The
release run ended SIGNOFF FAIL on the same two items, so release 1.0 is not
made. Commit 661c7a1 changes the ECO's capacitance mend for that pin; no
full build has run it yet.

| Target | Specification | Measured (r10 unless named) |
|---|---|---|
| Core clock, setup | 8.333 ns at slow 1.08 V 125 C, 5% OCV, extracted | passes in every mode and corner: +0.111 ns at func and bist slow, +1.539 ns at shift and capture slow; TNS 0 |
| Hold, every corner | at least 0 | passes in every mode and corner: +0.254 ns slow, +0.164 ns typical, +0.083 ns fast (r09: -0.0002 ns at fast on u_cand[0]'s A_DIN[12]) |
| Output hold | at least 0 | passes |
| Recovery and removal | at least 0 | pass |
| Update latency | at most 899 cycles | 816 cycles (workload run of the bench, commit 8258cae) |
| Size | about 32,000 cells | 38,594 logic cells, 7,092 flops at LANES = 1 (synthesis, r00); 52,506 cells placed and routed (r10) |
| Utilization over the L | 52% | 52.5% routed (948,267 um2 of cells and 950,103 um2 of macros over 3,613,891 um2), floorplan check, 45 of 45 |
| Outline | die_area_um2 7.65e6 to 7.80e6 | core 2,019 um, notch 672.80 um, die 2,779 um (7.72e6 um2), pad pitch 97.2 um |
| Power, peak workload window | | 73.59 mW summed over sign-off's power table (macros 3.15 mW, pads 4.49 mW); the trace and model SRAMs are idle in this window (doc/power_integrity.rst) |
| Static IR drop, peak workload | at most 2% at 1.25 times its power | 0.337% VDD (4.04 mV), 0.330% VSS at its power; 0.421% and 0.413% at 1.25 times (doc/power_integrity.rst) |
| Power and IR, BIST workload | second variant | 84.61 mW; 0.353% VDD, 0.324% VSS at its power; 0.442% and 0.405% at 1.25 times |
| Current density at 1.25 times the workload | at most 70% of the LEF limit | 45.8% at worst (Metal1 rail, VSS, peak workload); 40.0% on the BIST workload (doc/power_integrity.rst) |
| Global route | no overflow | 0 on every layer |
| Router violations | none | 0 |
| Electrical | no slew, capacitance or fanout miss | fails on one capacitance pin at slow in every mode: u_core.u_host_bridge.model_low_word[14]/Q, 303.9 fF against 300; no slew or fanout miss (r09: none) |
| Clock-pin slew at typical | at most 150 ps | passes, 73.9 ps at worst |
| Clock tree (plan's targets) | clk 3.0 ns insertion, 0.8 ns skew at typical | every clock meets its target: clk registers 2.023 to 2.656 ns, 0.633 ns skew (runs/r10_clock_typ.txt) |
| DRC | no error | 0 items counted by sign-off (main decks and density; the kit's extra rules left out). Not counted: 906 Pad.fR markers where the kit's bond pads meet their I/O cells, inside the pads' black boxes |
| LVS | no error | passes every item, 26 of 26 (the macros, pads and fillers are black boxes, as the kit gives them) |
| Antennas | none | sign-off's check passes |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%), 18 of 20 in control logic (five survivors under Open items) |
| Coverage | 90% of lines and branches | passes |
| make signoff wall time | at most 5 hours | 4:27:55, every target run, with the release run and two ECO trials beside its sign-off (record r10) |

Figures that rest on the SRAM macros' Liberty views are estimates, since
the kit's SRAM models are abstract.

The hand-off views (`make views`) were written from r10's layout and
sign-off folders in r10's clone at commit 13dd2de, whose write_views.tcl
leaves the board driving cell out of the Liberty models; the folder's
MANIFEST.txt lists 30 files with their size and SHA-256 (record r10). None of them
is committed.

## RTL freeze

The RTL is frozen at commit 8258cae (the model setup's registered
multiplier operands), the last change that a run called for. Runs r04 to
r08 implement it. From the freeze on, CI runs the bench, the mutants and
line and branch coverage on every landing (`make ci-checks`).

## Sign-off

`signoff run signoff/ballina.toml` judges the ECO variant of build/flow
(`-D variant=base` judges the flow's own final database, `-D work=NAME`
another run's folder). It leaves out the kit's extra DRC rules, as a
release of over 10,000 cells does: on r05's full run their first part alone
ran 19,361 s on one core. `make drc-every` runs the drc group with every
deck, the extra rules included, through signoff/ballina_decks.toml.

No item is open for a fault of the command itself ('tool:' rows). One limit
misstates the requirements for a chip with a pad ring, and stays open in
signoff/pending with that reason:

- routing:top_layer (Metal5) counts the chip's 56 signal ports, which are
  the bond pads' TopMetal2 shapes of the kit's I/O cells (PAD-0116); ports
  count too ('signoff help layout', routing). The requirements put signals
  on Metal1 to Metal5 and the grid on TopMetal1 and TopMetal2. No signal
  wire is routed above Metal5 (wire_length_TopMetal1_um and
  wire_length_TopMetal2_um are 0 in sign-off's figures), and the floorplan
  check's routing:layers (scripts/check_floorplan.tcl) stands in.

The design is flat, so there is no flat-timing script across levels. The
project's own checks, each seen to fail once on a damaged input, are the
scan shift simulation, the four-state reset simulation, the gate-level BIST
simulation (from SPI and from the pad, and with a stuck SRAM bit), the
current-density check on both workloads, the clock report against the
tree's targets, and the floorplan, pad list and utilization check;
`make signoff` runs them after the sign-off command.

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog and
Python 3.

| Command | What it does |
|---|---|
| `make bench` | the testbench's runs on the RTL, through `signoff run --only lock,design,bench` |
| `make mutants` | mutants and coverage through sign-off |
| `make global-place` | synthesis, floorplan and global placement with the scan stitch |
| `make place` | detailed placement and the slack report by mode |
| `make check-floorplan` | the project's floorplan check on the globally placed design |
| `make early` | `signoff run --early` on the globally placed design |
| `make cases` | regenerates tests/cases from the reference model |
| `make gds` | the whole flow: the flow's stages to its final database, the timing ECO stage (`flow-eco`), then the GDS with the seal ring and the project's tiled fill |
| `make signoff` | the full sign-off run, the BIST power variant and the project's own scripts |
| `make views` | the hand-off views in build/views: the GDS with seal ring and fill, LEF, Liberty per corner, the netlist with and without supply pins, SPEF per corner, SDC per mode, both workloads' IR and current reports, the power integrity page and the pad list, with a MANIFEST.txt that names the commit |
| `make power-report` | the power integrity page (workload windows and power, static drop per rail, current density per layer and via) from both workloads' sign-off results |
| `make scan-sim`, `xcheck-sim`, `bist-sim` | scan shift, four-state reset and BIST simulations on the final netlist |
| `make current-density` | supply current density on both workloads, from sign-off's IR results |
| `make clock-report` | insertion delay and skew per clock and sink kind at each corner, on sign-off's extraction; fails when the typical corner misses the plan's targets |
| `make drc-every` | sign-off's drc group with every deck, the kit's extra rules included (several hours) |
| `make pads` | regenerates doc/pads.rst, the pad list, from the pad ring's table |
| `make congestion-map` | the global route's congestion map of the channel mouths and buses, as PNGs and a table |
| `make ci-checks` | the test command that CI runs |

The test command is `make ci-checks`. CI runs `.ci/run`, which calls it: the bench, mutants and
coverage, the flow through global placement, the floorplan check (also on
a deliberately damaged copy, where it must fail) and the early sign-off run.

Build output goes to build/, which may be a link to a cache folder.

## Open items

Run r10 unless named. signoff/pending holds only routing:top_layer.

- Capacitance at slow, one pin in every mode:
  u_core.u_host_bridge.model_low_word[14]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
  drives 303.9 fF against 300 (1.3% over). Its net runs about 500 um from
  the host bridge round the model SRAMs to place19148 (sg13g2_buf_1); no
  ECO round changed it. The ECO's round 7 repair_design counted it within
  its 15% margin (295.5 fF on the ECO's extraction) but plans buffers on
  estimated wires and buffered 1 of 26 such nets, and the mend after it
  took only pins over the limit; the wires that the last routing round
  put beside it then added 8.4 fF (the ECO's last report and sign-off
  both read 303.9 fF). Commit 661c7a1 makes the mend buffer
  every pin within the margin: rerun on r10's round 7 input (trial
  r10_eco7, runs table), it added 26 buffers. No full build has run it;
  the next one at or after that commit decides it.
  r09's hold miss at u_cand[0]'s A_DIN[12] is closed in r10 (c7e1984):
  hold is +0.083 ns at fast in every mode.
- The kit's extra DRC rules have not run on r10's layout: they are left out
  of the main configuration for run time (their first part alone ran
  19,361 s on r05), and `make drc-every` runs them. On r06's layout (run
  r06_drc) parts 1 to 5 found 0 and part 0 did not finish.
- routing:top_layer stays open: the limit counts the bond pads' TopMetal2
  ports (Sign-off, above).
- The flow's own final database misses setup by 1.89 ns on the ECO's
  extraction in r08, r09 and r10 (the ECO stage closes it); the target for it
  (within 0.3 ns) is not met. Nets that repair touches are estimated from
  placement, and long nets that go round a macro come out much longer when
  routed: in trial r07h_eco2p the changed nets' extracted wire capacitance
  was 2.4 times their estimate. Scaling the estimates by that ratio made
  the ECO's result worse (trial r07h_eco2s).
- The peak workload's power window covers the lane's run; in it the
  candidate table draws almost all of the macro power and the trace SRAMs
  are idle, so the trace read-back that the requirements name for the peak
  workload is not in the window. The BIST workload, with every macro busy,
  draws more (84.6 mW in r10) and its drop is 0.35%.
- The kit's antenna deck in the stricter copy that 'signoff help closing'
  gives (a driver joined only by a higher metal does not count) was run
  once by hand on r09's GDS (runs/r09_antenna_strict.txt): three gates at
  cumulative ratios of 200.2 to 205.2 against 200, two inside the candidate
  table u_cand[0] and one at a command-sender clock gate, none over 220,
  the ratio that the note says may stand. Sign-off's antenna check passes;
  the deck is not part of make and was not run on r10.
- Release 1.0 is not made. The release run (`signoff run
  signoff/ballina.toml --release`, 77 minutes) ran on r10's layout in
  r10's clone at 147f437 and ended SIGNOFF FAIL: routing:top_layer fails,
  since a release admits no pending row, and electrical fails on the pin
  above; the other 27 groups pass. A release needs that pin closed in a
  new clean-checkout `make signoff`, and a top_layer limit that leaves out
  the bond pads' ports.
- The BIST gate-level simulation runs on Verilator, which takes no SDF; no
  slow- or fast-corner run with the final SDF was made.
- Five of thirty drawn mutants survive. None can be seen by a test within
  the specification: the reset values of two SRAM read registers and of the
  coarse counter, which are loaded before any use; a tag loaded into an
  empty pipeline slot, which nothing reads while the slot is invalid; and
  the engine soft reset's block in test mode, which needs an SPI write that
  the interface rules out in test mode.
- The die holds seven SRAM macros, not eight, because LANES = 1 was chosen at
  the first synthesis as the size nearest 32,000 cells, and each lane has one
  candidate table.
- The design is flat, so there is no flat-timing script across levels and no
  division of the IR-drop limit.
- The SPI constraints time spi_mosi and spi_cs_n at most 20 ns after the
  rising edge of spi_sclk, which an SPI mode-0 host that changes data on the
  falling edge (25 ns at 20 MHz) would not meet; the integration notes
  state it as a requirement on the host.
