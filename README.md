# Ballina-MPC

Ballina-MPC is the controller die for one phase leg of a solid-state
transformer. Every switching half-cycle of 10 us it takes the port voltages
and transformer current of sixteen dual-active-bridge modules from the ADC
aggregator, balances the stack, predicts current and charge for each
candidate triple-phase-shift command, and streams the best feasible command
for each module to the modulator. It is built in IHP SG13G2 at 120 MHz with a
76-pad ring, an L-shaped core and seven SRAM macros, from SystemVerilog
through OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed chip, run r07h](runs/routed.png)

The specification (Ballina-MPC specification), the ports, registers and
protocols (Ballina-MPC interface) and the review table (Ballina-MPC design
review) are in doc/, with the pad list (Ballina-MPC pad list) and the integration notes (Ballina-MPC integration notes). Run records are in runs/.

## Targets and results

The figures are from run r07h, a rebuild from synthesis of the frozen RTL
at the 52% outline (record r07). Its ECO variant, the default of
signoff/ballina.toml, was judged by `signoff run signoff/ballina.toml -D
work=flow_r07h --record -j 12` at commit 90ec5ca (run r07h), every check
but the kit's extra DRC rules; its flow's own final database by `-D
variant=base --only timing` (run r07h_base). Figures that name r05 are from
r05's full run (commit 4d630b5) or its ECO variant (run r05_eco2).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup | 8.333 ns at slow 1.08 V 125 C, 5% OCV, extracted | ECO variant: -0.555 ns func and bist slow, 8 endpoints, 2.919 ns in all (typical and fast pass). Flow's own database: -1.597 ns, 22 endpoints, 4.5 ns (r05: -3.827 ns, 112 endpoints) | r07h, 90ec5ca; r07h_base |
| Hold, every corner | at least 0 | ECO variant: -0.238 ns fast, -0.162 ns typical (scan_in[3] to its chain's first flop, 2 endpoints); slow passes; output hold -0.019 ns at fast (cmd_data[1], 2 of 16) | r07h |
| Test modes | setup, hold and recovery at every corner | setup and recovery pass; hold -0.238 ns at fast (8 endpoints), -0.162 ns at typical, on the scan_in inputs | r07h |
| Update latency | at most 899 cycles | 816 cycles (workload run) | bench, 8258cae |
| Size | about 32,000 cells | 38,594 logic cells, 7,092 flops at LANES = 1 (synthesis); 51,812 cells routed | r00; r07h |
| Utilization over the L | 52% | 52.0% routed (929,470 um2 of cells and 950,103 um2 of macros over 3,613,891 um2), floorplan check | r07h |
| Outline | die_area_um2 7.65e6 to 7.80e6 | core 2,019 um (2,018.40 by 2,014.74 on the grid), notch 672.80 um, die 2,779 um (7.72e6 um2), pitch 97.2 um | r07h |
| Power, peak workload window | | 69.1 mW summed over sign-off's power table | r07h |
| Static IR drop, peak workload | at most 1.6% at its power (2% at 1.25 times) | 0.30% (3.63 mV VDD, 3.57 mV VSS) | r07h |
| Power and IR, BIST workload | second variant (R5) | 83.7 mW; IR 0.35% on VDD, 0.32% on VSS | r07h_bist |
| Current density at 1.25 times the workload | at most 70% of the LEF limit | 36.6% at worst (Metal1 rail, peak workload); runs/r07h_current_density.txt | r07h |
| Global route | no overflow | 0 on every layer, before and after the repair (21 rip-up iterations) | r07h |
| Router violations | none | 0; routing rules and shorts pass | r07h |
| DRC | no error | 5 items counted by sign-off (main decks and density; the kit's extra rules left out): NW.b1 1 at (985.44, 2276.69) um, between the candidate table's bottom edge and the cell row below it; TV1.b 3 and M5.b 1 at (774, 2313) and (774, 2352) um, where the table's macro-grid straps pass its left edge by 4.46 um. Density passes with the tiled fill. Not counted: 906 Pad.fR markers at the kit's bond pads, and 516 NW.b1 markers inside trace SRAMs T1 and T2, which sign-off reads as the kit's black boxes. r06_drc (every deck, kit's filler): extra rule parts 1 to 5 found 0 (part 4, the latch-up rules LU.c, in 15,809 s), part 0 was still running; density 47 | r07h, 90ec5ca; r06_drc |
| LVS | no error | passes every item, 26 of 26 (the macros, pads and fillers are black boxes, as the kit gives them) | r07h |
| Clock-pin slew at typical | at most 150 ps | passes (the divider's pin read 392 ps in r05_eco2) | r07h |
| Clock tree (plan's targets) | clk 3.0 ns, 0.8 ns skew at typical | clk registers 1.889 to 2.557 ns, 0.668 ns skew; every clock meets its target (runs/r07h_clock_typ.txt) | r07h |
| Antennas | none | sign-off's check passes; the kit's stricter deck on r06's GDS: worst ratio 211.2 against 200, none over 220 (runs/r06_antenna_strict.txt) | r07h; r06 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 in control logic; five survivors under Open items | r07h |
| Coverage | 90% of lines and branches | passes (99.8% lines, 99.4% branches) | r07h |

The design is not signed off: every miss stands in signoff/pending with
its figure and cause.

Figures that rest on the SRAM macros' Liberty views are estimates, since
the kit's SRAM models are abstract.

## RTL freeze

The RTL is frozen at commit 8258cae (the model setup's registered
multiplier operands), the last change that a run called for. Runs r04 to
r07h implement it. From the freeze on, CI runs the bench, the mutants and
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

- Setup: the ECO variant of r07h misses by 0.555 ns at func slow (8
  endpoints, lane 0's tag pipe to its excess register). The ECO's slow
  rounds reached +0.41 and +0.45 ns before routing, and routing its 2,507
  changed nets took 1.4 ns of it. The flow's own database reads -1.597 ns,
  against +0.094 ns at global route: long nets from the model setup to the
  lane, on sg13g2_buf_1 placement buffers, route far longer than their
  estimates. The target for the flow's own database (within 0.3 ns) is not
  met. Next: keep weak buffers off long nets in placement repair, and
  calibrate the flow's wire estimates against the extraction.
- Hold: -0.238 ns at fast and -0.162 ns at typical on the scan_in[3] pad
  input to its chain's first flop (2 endpoints in func, 8 in shift at
  fast), and command output hold -0.019 ns at fast (cmd_data[1]). r07h
  left hold to the ECO stage, because the tree stage's hold repair, with
  both corners loaded, ran at 90 iterations a minute over 8,097 endpoints
  (record r07). The slow corner passes in every mode, and test-mode
  recovery passes.
- Electrical: 81, 10 and 2 slew pins and 53, 30 and 6 capacitance pins at
  slow, typical and fast (r05's ECO variant: 221 slew pins at slow). The
  trace SRAM T1's A_DIN[43] reads 1.09 ns at typical against 0.476 ns.
- DRC: 5 items (one NW.b1 under the candidate table's bottom edge, TV1.b
  and M5.b at its macro-grid overhang); a placement halo under the table
  and a grid that ends at the macro's edge are the next fixes. The kit's
  extra rules ran on r06's layout (run r06_drc) and are left out of the
  main configuration for run time; on r07h's layout they have not run.
- routing:top_layer stays open: the limit counts the bond pads' TopMetal2
  ports (Sign-off, above).
- Five of thirty drawn mutants survive. None can be seen by a test within
  the specification: the reset values of two SRAM read registers and of the
  coarse counter, which are loaded before any use; a tag loaded into an
  empty pipeline slot, which nothing reads while the slot is invalid; and
  the engine soft reset's block in test mode, which needs an SPI write that
  the interface rules out in test mode. The bench now catches the other
  three (BIST's two enables, with a planted SRAM cell, and a clock gate's
  test enable).
- No `make signoff` has yet been run from a clean checkout at one commit.
  r07h is a rebuild from synthesis in the work tree with the flow files of
  commit 1feab43, run with BALLINA_TREE_SETUP_ONLY=1 in the environment,
  which flow/config.mk now sets; its seal ring and fill ran with commit
  c837f3c's tiled fill, and its sign-off at commit 90ec5ca.
- The die holds seven SRAM macros, not eight, because LANES = 1 was chosen at
  the first synthesis as the size nearest 32,000 cells, and each lane has one
  candidate table.
- The design is flat, so there is no flat-timing script across levels and no
  division of the IR-drop limit.
- The SPI constraints time spi_mosi and spi_cs_n at most 20 ns after the
  rising edge of spi_sclk, which an SPI mode-0 host that changes data on the
  falling edge (25 ns at 20 MHz) would not meet; the integration notes
  state it as a requirement on the host.
