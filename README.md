# Ballina-MPC

Ballina-MPC is the controller die for one phase leg of a solid-state
transformer. Every switching half-cycle of 10 us it takes the port voltages
and transformer current of sixteen dual-active-bridge modules from the ADC
aggregator, balances the stack, predicts current and charge for each
candidate triple-phase-shift command, and streams the best feasible command
for each module to the modulator. It is built in IHP SG13G2 at 120 MHz with a
76-pad ring, an L-shaped core and seven SRAM macros, from SystemVerilog
through OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed chip, run r05](runs/routed.png)

The specification (Ballina-MPC specification), the ports, registers and
protocols (Ballina-MPC interface) and the review table (Ballina-MPC design
review) are in doc/. Run records are in runs/.

## Targets and results

Two sign-off runs give the figures. The full run on r05's routed, sealed
and filled GDS (`signoff run signoff/ballina.toml -D variant=base` at commit
4d630b5) judged the flow's own final database, with every DRC deck
finished (5.7 hours). Run r05_eco2 (`signoff run signoff/ballina.toml
--record`, every group but drc, at commit 8754d41) judged the ECO variant
of the same layout, the default of signoff/ballina.toml. Rows that name r05
alone are from the full run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 8.333 ns at slow 1.08 V 125 C, 5% OCV, extracted | ECO variant: -0.142 ns func slow, 9 endpoints, 0.699 ns in all (typical and fast pass). Flow's own database: -3.827 ns, 112 endpoints, 100.2 ns | r05_eco2, 8754d41; r05 full run, 4d630b5 |
| Hold, every corner | at least 0 | ECO variant: -0.019 ns func fast (4 endpoints, trace unit to trace SRAM 3); output hold passes. Flow's own database: -0.671 ns func slow, -0.311 ns output hold at fast | r05_eco2; r05 full run |
| Test modes | setup, hold and recovery at every corner | ECO variant: setup and recovery pass; hold -0.158 ns at fast, -0.055 ns at typical (adc_data inputs against clk at the pins). Flow's own database: hold -1.975 ns at slow, recovery -0.035 ns | r05_eco2; r05 full run |
| Placed timing before routing | WNS at least -0.42 ns in func | -0.367 ns (r02, 462f359); -0.545 ns (r03, 0465afa) | r02, r03 |
| Update latency | at most 899 cycles | 816 cycles (workload run) | bench, 8258cae |
| Size | about 32,000 cells | 38,594 logic cells, 7,092 flops at LANES = 1 | r00, 8589451 |
| Utilization over the L | 52% | 54.4% routed (933,404 um2 of cells and 950,103 um2 of macros over 3,463,159 um2); 52% needs a 2,019 um core and a 2,779 um die, 7.72 mm2 | r05 |
| Outline | square die, 22 slots a side | core 1,975 um, notch 658 um, die 2,735 um, pitch 95 um | r01 to r05 |
| Power, peak workload window | | 71.6 mW summed over the instances of sign-off's power table | r05 |
| Static IR drop, peak workload | at most 1.6% at its power (2% at 1.25 times) | 0.31% (3.7 mV) | r05 |
| Power and IR, BIST workload | second variant (R5) | 85.7 mW, 0.318% (3.8 mV) | r05 |
| Current density at 1.25 times the workload | at most 70% of the LEF limit | 28.8% of it at worst (Metal1 rail, peak workload); 21.9% (BIST workload) | r05 |
| Global route | no overflow | 0 on every layer | r05 |
| Router violations | none | 0; routing rules and shorts pass | r05 |
| DRC | no error | 1,143 items: NW.b1 960 and M4.b 136 on the 0.18 um seam between trace SRAMs T1 and T2 (opened to 1.8 um in r06), 47 fill-density windows (no Activ or GatPoly fill; some 800 um windows under 25% metal); front-end and extra decks 0; 906 Pad.fR markers at the kit's bond pads not counted | r05 full run, 4d630b5 |
| LVS | no error | passes every item (the macros, pads and fillers are black boxes, as the kit gives them) | r05 |
| Clock-pin slew at typical | at most 150 ps | 385.5 ps on the cmd_div divider alone (656 ps on 84 pins in r04) | r05 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 42 of 50 caught; the eight survivors are listed under Open items | r05 |
| Coverage | 90% of lines and branches | passes (99.8% lines, 99.4% branches on the frozen RTL, 8258cae) | r05 |

The design is not signed off: every miss stands in signoff/pending with
its figure and cause.

Figures that rest on the SRAM macros' Liberty views are estimates, since
the kit's SRAM models are abstract.

## RTL freeze

The RTL is frozen at commit 8258cae (the model setup's registered
multiplier operands), the last change that a run called for. Runs r04 and
r05 implement it. From the freeze on, CI runs the bench, the mutants and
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
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode |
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

- The ECO variant of r05 misses setup by 0.142 ns at func slow, hold by
  0.019 ns at func fast and by 0.158 ns on the adc_data inputs in the test
  modes at fast, and keeps 221 slew and 75 capacitance misses at slow
  (repair_design runs at the slow corner only). Its DRC has not been run:
  the layout differs from r05's full run only in the ECO's cells and wires.
- The ECO stage's test-mode hold rounds put buffers on paths that the
  functional mode times too, which cost r06 0.6 ns of functional setup
  (-0.64 ns after routing). A functional slow round after them is not
  written yet.
- r06 (trace SRAM seam opened, ECO stage of commit e4f394e) is routed and
  sealed but has no sign-off run: r05's DRC took 5.7 hours.
- Density: the kit's filler leaves Activ and GatPoly unfilled on this die,
  and some 800 um windows stay under 25% of metal (47 items). The
  project's own tiled fill is not written yet.
- The die holds seven SRAM macros, not eight, because LANES = 1 was chosen at
  the first synthesis as the size nearest 32,000 cells, and each lane has one
  candidate table.
- r05's supply feeds were redrawn on its routed database by the committed
  feed script; a clean rebuild draws them at the floorplan (record r05).
- No map of the channel mouths' congestion is committed: global routing
  had no overflow and the picture script's heat map stayed empty without
  the GUI (GUI-0066). The per-layer usage is in record r05.
- Antennas at the SRAM pins are judged only by sign-off's own check, which
  reads no antenna values from the macros' abstracts; the kit's stricter
  deck was run on r04's GDS only.
- Eight of the fifty drawn mutants survive, which the bars allow. None can be
  seen at the ports by a test: the reset values of two SRAM read registers
  and of the coarse counter, which are reloaded before any use; a tag loaded
  into an empty pipeline slot; two BIST enables whose faults show only with a
  faulty macro; the clock gate's test enable, which scan_en holds low; and
  the engine soft reset's block in test mode, where the pad reset bypasses
  it. They have no better test yet.
- The design is flat, so there is no flat-timing script across levels and no
  division of the IR-drop limit.
