# Ballina-MPC

Ballina-MPC is the controller die for one phase leg of a solid-state
transformer. Every switching half-cycle of 10 us it takes the port voltages
and transformer current of sixteen dual-active-bridge modules from the ADC
aggregator, balances the stack, predicts current and charge for each
candidate triple-phase-shift command, and streams the best feasible command
for each module to the modulator. It is built in IHP SG13G2 at 120 MHz with a
76-pad ring, an L-shaped core and seven SRAM macros, from SystemVerilog
through OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed chip, run r20 (written by make image STYLE=routed)](runs/routed.png)

The specification (Ballina-MPC specification), the ports, registers and
protocols (Ballina-MPC interface) and the review table (Ballina-MPC design
review) are in doc/, with the pad list (Ballina-MPC pad list) and the integration notes (Ballina-MPC integration notes). Run records are in runs/.

## Release 1.2

Release 1.2 is commit 9c448f7. Its figures come from run r18, one
`make signoff SIGNOFF_ARGS=--record THREADS=8` in a fresh clone of that
commit with an empty build folder and an empty HOME (record r18,
3:24:45). **The design is not signed off: the verdict is SIGNOFF OPEN,
not SIGNOFF PASS**, on one 'tool:' row, routing:top_layer (Sign-off,
below); 27 groups passed and none failed. The release goes on with that
row open. The release run (`--release`) was not made on r18, since a
release admits no open row.

Release 1.2 mends four faults of release 1.0 (*Ballina-MPC design
review*, R34 to R37). It is a new run from a new RTL freeze (RTL freeze,
below), not an ECO on a frozen database:

- An update's frame follows only the commands that its windows were
  judged against (*Ballina-MPC specification*, Update schedule and Command
  sender). With a frame ready when an update starts, every module's window
  is centred on that frame's command, and the update's frame is discarded
  if the ready frame is still unsent when the update ends. A safe frame
  discards the ready frame and the update in progress.
- A frame that completes while the engine is stopped is dropped, and so is
  a held frame when the engine stops.
- sync and bist_start count a rising edge only after the pin has been seen
  low after the reset.
- Sign-off's shift mode times scan_en as a tester input, 0 to 10 ns after
  clk against the 40 ns scan clock, at every corner, and the ECO's
  shift-mode rounds repair its hold.

The layout adds one metal patch to the flow's detailed route (R39): net
_26968_ ran its Metal2 5 nm beside its vias at one pin, which the kit's
deck reads as M2.b. Routing the net again gave the same step (probe p42),
so the ECO adds a rectangle to the net's own Metal2 after round 10h
(flow/metal_patch.py, with the list in flow/metal_patches.txt). The
script refuses a patch that overlaps none of the net's shapes, reaches
past them, or comes within the layer's spacing of another net or a cell
with shapes on that layer, so a patch list made for another layout stops
the flow instead of drawing metal; `make metal-patch-fault` shows seven
such refusals. Release 1.0's layout had no metal patch, and its flow still
builds at 6fb1c4b.

Figures of r18 (the targets table below gives them against the targets):

- Setup +0.447 ns at func and bist slow, +0.911 ns at shift and capture
  slow; hold +0.278 ns slow, +0.169 ns typical, +0.094 ns fast. scan_en is
  timed in the shift mode at every corner (87,754 timed endpoints, r12
  80,240).
- DRC 0 counted (906 Pad.fR inside the bond pads' black boxes not
  counted). Every deck with the kit's extra rules on the same GDS (probe
  p44, runs/r18_drc_every.txt): 0 in every part but those 906, wells and
  fill spacing included.
- Electrical 37 of 37, antenna 1 of 1, LVS 26 of 26, power 88.26 mW, IR
  0.317% at the peak workload's power, BIST workload 84.92 mW and 0.346%;
  current density 31.3% of the limit at 1.25 times the peak workload,
  35.1% on the BIST workload (*Ballina-MPC power integrity*, from r18).
- Utilization 52.5% routed, 52,809 placed cells. Every clock meets the
  plan's targets at typical: clk insertion 2.362 ns, skew 0.595 ns.
  Update latency 816 cycles. Mutants 27 of 30 (18 of 20 in control logic).
- GDS SHA-256 6686abd1b2561b40e94f5f800628aa6d2478505cf08251486016956cedada9bc.
  The kit's stricter antenna deck on it (probe p45,
  runs/p45_antenna_strict.txt) marks two gates inside macros, u_cand[0]
  at 219.5 and u_trace3 at 208.9 against 200, none over 220. An outside
  run of the same deck read the u_cand[0] gate at 221, and the GDS keeps
  five TM2.bR places that sign-off does not mark; both are listed under
  Open items.

The hand-off views were written from r18 by `make views` in r18's clone;
MANIFEST.txt lists 30 files with their size and SHA-256 and names commit
9c448f7 as modified, since `--record` had rewritten runs/signoff.csv.
None is committed. Main's runs/signoff.csv is run r20's (Layout after
release 1.2, below).

The commits after 9c448f7 change documents, records, the bench and the
model's cases, and the reason text of signoff/pending's one row (record
r18). They add two directed bench cases: the
trace of an update that a safe frame discards, and sync edges placed two
cycles before, one before, in and one after the cycle in which an
update's busy bit falls. The second found that no document gave the
sender's delays, which the specification's Command sender section now
gives. The local run of `.ci/run` (empty HOME, clean clone) passed on
f4f28db, with them.

Release 1.1 was to be release 1.0's design with its GDS clean under every
deck of the kit. It was not made. Its layout fixes are in the flow, and
release 1.2's GDS is clean under every deck, but for the 906 Pad.fR
markers inside the bond pads that sign-off does not count: the trace
pair's seam of
3.54 um (9a11bb8, runs/r13_nwell_cause.txt), the tiled fill's filler
space (0d51907, runs/r13_fill_probe.txt), the ECO's clock-wire mend
(dfeba67) and round 10h (e1395c7).

## Layout after release 1.2

Main's flow after release 1.2 changes the layout in two places and adds
two checks of the GDS; the RTL is release 1.2's (RTL freeze, below):

- The core ring's TopMetal2 pair and the notch's TopMetal2 straps keep
  5 um apart, so no TopMetal2 line wider than 5 um runs beside another
  within 5 um for more than 50 um (the kit's recommended rule TM2.bR).
  TopMetal1 and every lower layer are as in release 1.2.
- The ECO's round 10d, after round 10p, puts an
  sg13g2_antennanp beside each SRAM input and beside each gate that an
  SRAM drives, where no diode stands within 30 um of the pin, then routes
  their nets and repairs antennas. Round 10m, at slow, mends what those
  routes broke on their extraction and buffers each SRAM input within 15%
  of its slew limit; round 10n, at fast, repairs hold, adds a diode where a
  net has none within 30 um of its pin, and routes both rounds' nets
  (*Ballina-MPC specification*, Timing ECO).
- `make signoff` runs the kit's stricter antenna deck and the TopMetal2
  space check on the final GDS (Sign-off, below).

Run r20 (record r20) is that layout: `make signoff SIGNOFF_ARGS=--record
THREADS=8` in a fresh clone of commit 9ccd517 with an empty build folder
and an empty HOME, 3:51:36, make's exit status 0. **It is not signed off:
the verdict is SIGNOFF OPEN**, 27 groups passed and none failed, with
routing open on its 'tool:' row alone. Setup +0.431 ns at func and bist
slow, +0.918 ns at shift and capture slow; hold +0.258 ns slow, +0.167 ns
typical, +0.093 ns fast; electrical 37 of 37, DRC 0 counted, LVS 26 of
26, 52.8% utilization over the L (54,990 placed cells), 88.31 mW and
0.317% IR at the peak workload, current density 35.3% of the limit at
worst, clk 2.381 ns insertion and 0.599 ns skew at typical. The stricter
antenna deck marks nothing on its GDS (release 1.2's: 221 at
u_cand[0]'s A_BIST_ADDR[7]), and the TopMetal2 space check finds no
marker (release 1.2's: 5). Its layout is trial r19c's byte for byte
(record r19, where the diode rounds were brought up). runs/signoff.csv
and the routed picture above are r20's. It is not a release: `make
drc-every`, the release run and `make views` have not run on it. The
commits after 9ccd517 change documents and records only.

## Release 1.0

Release 1.0 is commit 6fb1c4b. Its figures come from run r12, one
`make signoff SIGNOFF_ARGS=--record` in a fresh clone of that commit with
an empty build folder and an empty HOME (record r12). **The design is not
signed off: the verdict is SIGNOFF OPEN, not SIGNOFF PASS**, on one
'tool:' row, routing:top_layer (Sign-off, below). The release goes on
with that row open. `signoff run signoff/ballina.toml --release` on r12's
layout ended SIGNOFF FAIL on that row alone, since a release admits no
open row (runs/r12_release.txt). The hand-off views were written from r12
by `make views`, with a MANIFEST.txt that names the commit. Release 1.0
still builds from 6fb1c4b; main has changed its RTL, constraints and flow
since (Release 1.2, above).

## Targets and results

This table is release 1.2's, at commit 9c448f7. The figures are from run
r18 (record r18) unless named: sign-off judged the ECO variant with every
check but the kit's extra DRC rules, and wrote release 1.2's
runs/signoff.csv from its figures (main's is run r20's, Layout after
release 1.2, above). Release 1.0's figures (run r12) are in record r12 and, against
r18's, in record r18.

Run r18 ended SIGNOFF OPEN: 27 groups passed and none failed (the record
group was not applicable, since the run wrote the record), and routing
is open only under its 'tool:' row (top_layer: the check counts the bond
pads of the pad ring). Setup and hold pass in every mode and corner;
there is no slew, capacitance or fanout miss at any corner; clocks, DRC (0
items), LVS, IR, power and antennas pass.

| Target | Specification | Measured (r18 unless named) |
|---|---|---|
| Core clock, setup | 8.333 ns at slow 1.08 V 125 C, 5% OCV, extracted | passes in every mode and corner: +0.447 ns at func and bist slow, +0.911 ns at shift and capture slow (scan_en timed as a tester input); TNS 0 |
| Hold, every corner | at least 0 | passes in every mode and corner: +0.278 ns slow, +0.169 ns typical, +0.094 ns fast |
| Output hold | at least 0 | passes: +0.105 ns at fast (cmd_data[9]) |
| Recovery and removal | at least 0 | pass: recovery +0.911 ns at shift and capture slow (rst_n), removal +0.192 ns at func fast (spi_cs_n) |
| Update latency | at most 899 cycles | 816 cycles, the longest of the workload run's updates, back-to-back updates included, with no overrun (bench_max_update_cycles) |
| Size | about 32,000 cells | 39,049 cells, buffers and ties aside (sign-off's size group); 52,809 cells placed and routed |
| Utilization over the L | 52% | 52.5% routed (946,324 um2 of cells and 950,103 um2 of macros over 3,613,891 um2), floorplan check, 45 of 45 |
| Outline | die_area_um2 7.65e6 to 7.80e6 | core 2,019 um, notch 672.80 um, die 2,779 um (7.72e6 um2), pad pitch 97.2 um |
| Power, peak workload window | | 88.26 mW summed over sign-off's power table (macros 3.24 mW, pads 20.31 mW), in the 476 ns in which the lane runs, both model macros are read, bank B is written, bank A is read back over SPI and both links carry frames (*Ballina-MPC power integrity*, Peak window) |
| Static IR drop, peak workload | at most 2% at 1.25 times its power | 0.300% VDD (3.60 mV), 0.317% VSS at its power; 0.374% and 0.396% at 1.25 times (*Ballina-MPC power integrity*) |
| Power and IR, BIST workload | second variant | 84.92 mW; 0.311% VDD, 0.346% VSS at its power; 0.389% and 0.433% at 1.25 times |
| Current density at 1.25 times the workload | at most 70% of the LEF limit | 31.3% at worst on the peak workload (Metal1 rail, VSS); 35.1% on the BIST workload (Metal1 rail, VDD) (*Ballina-MPC power integrity*) |
| Global route | no overflow | 0 on every layer |
| Router violations | none | 0 (the flow's detailed route and each ECO routing round) |
| Electrical | no slew, capacitance or fanout miss | passes: no slew, capacitance or fanout miss at any corner |
| Clock-pin slew at typical | at most 150 ps | passes, 93.0 ps at worst |
| Clock tree (plan's targets) | clk 3.0 ns insertion, 0.8 ns skew at typical | every clock meets its target: clk registers 1.767 to 2.362 ns, 0.595 ns skew; adc_clk 1.505 ns and 0.439 ns; spi_sclk 1.125 ns and 0.017 ns; cmd_div 2.457 ns and 0.289 ns (make clock-report) |
| DRC | no error | 0 items counted by sign-off (main decks and density; the kit's extra rules left out). Not counted: 906 Pad.fR markers where the kit's bond pads meet their I/O cells, inside the pads' black boxes. Every deck with the extra rules (`make drc-every`'s command on the same GDS, probe p44, every part finished): front end 0, back end 906 Pad.fR not counted, wells 0, density 0, extra parts 0 to 5 0 each (runs/r18_drc_every.txt) |
| LVS | no error | passes every item, 26 of 26 (the macros, pads and fillers are black boxes, as the kit gives them) |
| Antennas | none | sign-off's check passes; the kit's stricter deck, run outside make on the same GDS (probe p45), marks two gates inside macros at 208.9 and 219.5 against 200, none over 220 (runs/p45_antenna_strict.txt) |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%), 18 of 20 in control logic (five survivors under Open items) |
| Coverage | 90% of lines and branches | passes: 99.84% of lines, 99.45% of branches |
| make signoff wall time | at most 5 hours | 3:24:45, every target run (record r18, with `make drc-every`'s command running beside it) |

Figures that rest on the SRAM macros' Liberty views are estimates, since
the kit's SRAM models are abstract.

The hand-off views (`make views`) were written from r18's layout and
sign-off folders in r18's clone at commit 9c448f7 (Release 1.2, above).
Release 1.0's were written from r12 (record r12). None of them is
committed.

## RTL freeze

The RTL is frozen at commit 1475119 (the step window centred on the frame
ready at an update's start), the last RTL change of release 1.2, which
run r18 implements. Release 1.0's RTL was frozen at 8258cae. CI runs
the bench, the mutants and line and branch coverage on every landing
(`make ci-checks`).

## Sign-off

`signoff run signoff/ballina.toml` judges the ECO variant of build/flow
(`-D variant=base` judges the flow's own final database, `-D work=NAME`
another run's folder). It leaves out the kit's extra DRC rules, as a
release of over 10,000 cells does: on r05's full run their first part alone
ran 19,361 s on one core. `make drc-every` runs the drc group with every
deck, the extra rules included, through signoff/ballina_decks.toml.

The only open item is a fault of the command itself, a 'tool:' row in
signoff/pending. **The design is not signed off**, because the verdict is
SIGNOFF OPEN and not SIGNOFF PASS. The release goes on with that row open.

- routing:top_layer (Metal5) counts a chip's ports as signal geometry
  ('signoff help layout', routing: ports count too), and the command has no
  setting that leaves out a pad ring's bond pads. The 56 nets that it lists
  are the chip's 56 signal ports, the bond pads' TopMetal2 shapes of the
  kit's I/O cells (PAD-0116). No signal wire runs above Metal5
  (wire_length_TopMetal1_um and wire_length_TopMetal2_um are 0 in
  sign-off's figures). The limit is the specification's (signals on Metal1
  to Metal5, the grid on TopMetal1 and TopMetal2) and stands as locked.
- The floorplan check's routing:layers (scripts/check_floorplan.tcl) stands
  in. It reads every signal wire of the routed database and fails on any
  segment above Metal5. It is seen to fail in `make ci-checks`: the damaged
  copy of the placed design (tests/faults/bad_floorplan.tcl) carries a
  signal wire on TopMetal1, and the fault target requires FAIL lines for
  routing:layers, macros:trace0 and notch:cells.

The design is flat, so there is no flat-timing script across levels. The
project's own checks, each seen to fail once on a damaged input, are the
scan shift simulation, the four-state reset simulation, the gate-level BIST
simulation (from SPI and from the pad, and with a stuck SRAM bit), the
current-density check on both workloads, the clock report against the
tree's targets, the floorplan, pad list and utilization check, the
metal patch's refusal of bad patches, the kit's stricter antenna deck and
the TopMetal2 space beside wide lines; `make signoff` runs them after the
sign-off command.

Two faults of the GDS are not shown by sign-off, and these two checks
cover them. Sign-off's antenna group passes nets into the SRAMs that
the kit's stricter antenna deck ('signoff help closing') marks: the deck
reads the GDS with the SRAMs' own layout and counts a driver only
from the metal that joins it. `make antenna-strict` runs
that deck, written at run time from the kit's antenna.drc, and fails on a
cumulative ratio above 220 (the limit is 200, and up to 220 may stand).
Sign-off's drc group runs the kit's recommended rule TM2.bR (5 um beside a
TopMetal2 line wider than 5 um over a parallel run of more than 50 um),
but the kit's deck never marks two wide lines side by side, and the core
ring's TopMetal2 pair is two such lines. `make topmetal2-space` measures
the rule without that gap (scripts/topmetal2_space.drc, record p47).
A miss of either is listed under Open items.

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
| `make antenna-strict` | the kit's stricter antenna deck on the final GDS, 30 to 60 minutes; fails on a ratio above 220 (`antenna-strict-fault`: a gate on a 1 mm Metal2 wire, which it must fail) |
| `make topmetal2-space` | TopMetal2 space beside lines wider than 5 um (TM2.bR) on the final GDS (`topmetal2-space-fault`: two 10 um lines 3 um apart, which it must fail) |
| `make metal-patch-fault` | runs the ECO's metal patch script on seven bad patches (tests/faults/metal_patches_bad.txt) against the routed database of ECO round 10h, and fails unless each is refused for its reason |
| `make pads` | regenerates doc/pads.rst, the pad list, from the pad ring's table |
| `make layer-rc-fit` | fits the layer capacitances of flow/layer_rc.tcl to the ECO's first slow extraction of the flow's routed layout; `BALLINA_LAYER_RC=fitted` makes the flow read that file (off by default) |
| `make congestion-map` | the global route's congestion map of the channel mouths and buses, as PNGs and a table |
| `make ci-checks` | the test command that CI runs |

The test command is `make ci-checks`. CI runs `.ci/run`, which calls it: the bench, mutants and
coverage, the flow through global placement, the floorplan check (also on
a deliberately damaged copy, where it must fail) and the early sign-off run.

Build output goes to build/, which may be a link to a cache folder.

## Open items

Run r18 unless named (release 1.2). signoff/pending holds only routing:top_layer, a 'tool:' row.

- routing:top_layer stays open as a 'tool:' row: the command counts the
  bond pads' TopMetal2 ports (Sign-off, above), and routing:layers of the
  floorplan check stands in. It is the only item between r18 (and r12)
  and SIGNOFF PASS, and a release run fails on it, since a release admits
  no pending row. Tried again at signoff 1.6d on r14's layout (`signoff run
  signoff/ballina.toml --only routing`, 596 s, 2026-12-26), and in trial
  r16u's full sign-off and in run r18 (signoff 1.6d, 2026-12-27), and in
  trials r19b and r19c (signoff 1.6d, 2026-12-28): the same 56 nets, the
  bond pads' TopMetal2 ports, and 5 of 6 routing items passed.
- The flow's own final database misses setup by 1.89 ns (TNS -6.65 ns) on
  the ECO's extraction in r08 to r12, and by 0.38 ns (TNS -2.62 ns) in
  trial r16u and run r18, whose flow's final databases are the same (the
  ECO stage closes it); the
  target for it (within 0.3 ns) is not met in any clean-checkout run.
  Three attempts have been made: the GRT-0116 fix, so that the repair
  after global routing runs at all (r07h); the ECO's scaled wire estimates
  (trial r07h_eco2s, worse); and the fitted layer capacitances below. Its
  best figure is -0.22 ns, in trial r10_rc2. The
  cause, found on r10's layout (probe r10_rc, runs table): the platform's
  wire estimate takes Metal5 at 0.0857 fF/um, half of what the kit's
  extraction gives on this design (0.175 fF/um), and the global route puts
  the long nets round the macros on Metal5, so the repair after global
  routing saw them at half their capacitance (r10's worst path: two nets
  estimated at 141 and 146 fF, extracted at 250 and 259 fF). Layer
  capacitances fitted to the extraction (flow/layer_rc.tcl, with
  scripts/fit_layer_rc.py) are in the flow behind `BALLINA_LAYER_RC=fitted`,
  off by default: with them the flow's own routed database read -0.22 ns
  (trial r10_rc2), but the ECO stage run on that database then built a
  chain of 43 sg13g2_buf_1 in its second pass's setup repair, which reads
  -2.25 ns once routed (trial r10_rc2_eco, ECO figures). No clean-checkout
  sign-off has run with the file (runs table).
- Hold at fast is +0.094 ns at worst in r18; release 1.0 had +0.044 ns
  (trace2's A_DIN[3], r12). It passes.
- The kit's extra DRC rules are left out of the main configuration for run
  time. `make drc-every` ran every deck on the release GDS (r11's GDS,
  which r12's equals byte for byte) in 4:46:31, and every part finished
  (runs/r12_drc_extra.txt). The maximum rule set marks 38 filler-space
  items (M2Fil.b 11, M3Fil.b 26, M4Fil.b 1, space at least 0.42 um), and
  its drc group fails on them. They lie between bars that the tiled fill's
  fill_region placed from different origins, 0.24 to 0.38 um apart. Commit
  0d51907 fixes the fill: on release 1.0's sealed GDS the kit's part 5
  finds 0 (probe p19, runs/r13_fill_probe.txt). Release 1.0's GDS keeps
  the 38, since a new fill needs a new layout and sign-off. Every other
  extra rule finds 0. On r14's GDS the fill's read-back finds no pair
  under 0.42 um. On release 1.2's GDS, `make drc-every`'s command (probe
  p44, 3:12:29, runs/r18_drc_every.txt) finds 0 in every part, extra part
  5 included, but the 906 Pad.fR markers that sign-off does not count.
- The wells part of every deck run since r06 reads 516 NW.b1 markers
  inside T1 and T2, which sign-off does not count. They are made by
  sign-off's black-box layout of the kit's macros, which keeps whole each
  of a macro's metal and well shapes within 3 um of another macro, without
  its taps: with T1 1.86 um from T2, each macro kept its 260 array NWell
  columns untapped, and each column read as a net of its own. The kit's
  wells rules on release 1.0's GDS with the macros' own layouts find no
  marker. The seam is 3.54 um from 9a11bb8, and the grid stage's wells part
  then reads 0 (probe p18, runs/r13_nwell_cause.txt); release 1.0's layout
  keeps the 1.86 um seam. Sign-off's drc group on r14's GDS reads 0 in the
  wells part (record r14), and so does every deck on release 1.2's GDS
  (probe p44).
- The peak workload's window (*Ballina-MPC power integrity*, Peak window) is
  short, about 480 ns, because it is the stretch in which every activity
  overlaps: a frame that completes during an update is held and sets
  update_overrun, so the full-rate frame must complete just after the
  update ends, and the command frame of 32 beats bounds the rest. In it
  u_trace1 is not read, since SPI reads one trace word per 2.85 us
  transfer, and each model macro is read once. The BIST workload, with
  every macro busy at every cycle, stays the second variant.
- Release 1.2's GDS (9c448f7, run r18) breaks two rules of the kit that
  its sign-off does not show. Its layout is not mended; main's flow mends
  both, and run r20's GDS has no marker of either (Layout after release
  1.2, above).
  - antenna: u_core.u_cand[0].u_macro/A_BIST_ADDR[7] (net net21660): 221
    on Metal4, against 200, in an outside run of the kit's stricter antenna
    deck on that GDS, over the 220 that may stand. Probe p45 of the same
    deck read that gate at 219.5 (runs/p45_antenna_strict.txt).
  - ballina:drc:rule/TM2.bR: 5 of 'Min. space beside a line wider than
    5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1026.38,
    362.28), (1389.36, 1101.12), (1389.36, 1131.12) and 2 more, in
    ballina_chip: the core ring's TopMetal2 pairs and the notch's
    TopMetal2 strap pairs, 3 um apart (record p47).
- The stricter antenna deck marks gates inside the SRAMs that sign-off's
  antenna group and the flow's check_antennas pass, since those read the
  SRAMs from their LEF: on the flow's own routed layout of r19, 225.3 from
  Metal4 up inside u_cand[0] and 208.9 inside u_trace3, and nothing once
  round 10d has put its diodes beside the SRAM pins (probe p48). The ECO's
  antenna repair margin (10%) does not reach these gates.
- The ECO stage built long buffer chains on some layouts: r10's trial
  r10_rc2_eco 43 buffers in series, r13 33 in its fourth round, on
  estimated wires, which read -2.57 ns once routed (record r13). The cause
  on r13's layout: a gate of the kit's only size driving a long wire round
  a macro (an sg13g2_o21ai_1 driving 138 fF round model SRAM M1 at 1.60
  ns), which repair_timing cannot size and buffered in chains (probe p20,
  runs/r14_stage_mend.txt). 5c80f5c takes out chains of more than four new
  buffers, and 6566a84 buffers each stage slower than 0.8 ns beside its
  driver before the repair. r14's ECO built no chain, and its setup repair
  ended above its 0.4 ns margin on estimates in rounds 1, 4 and 7 (record
  r14).
- r14's ECO left one capacitance miss and less setup margin than r12, both
  from its seventh round: repair_design put sg13g2_buf_1 fanout buffers on
  long nets between the trace SRAMs, which were first routed in round 9,
  after the last slow repair. fanout22718/X read 325.1 fF against 300 at
  slow (sign-off's electrical group failed), and fanout22723 took 1.11 ns
  on the worst setup path, +0.112 ns at func slow against r12's +0.240 ns.
  Commit 4ce24e4 adds a slow round after round 9 that only mends, on the
  routed extraction of every net, and routes what it changes. Trial r14e
  ran it on r14's round-9 database: sign-off's electrical group passed (37
  of 37), but the round had buffered three hold delay cells on scan_in[2]'s
  path, which then missed hold at fast by 0.035 ns. d998e3e leaves delay
  cells alone in that round; trial r14f, the same on r14's database, passed
  sign-off's antenna, electrical, slack, clocks and drc groups, with setup
  +0.237 ns at func slow and hold +0.066 ns at fast (runs table). Its
  other groups and a fresh-clone run of d998e3e have not run.
- The clock report on r14 missed the plan's clk skew target at typical:
  0.807 ns against 0.8 (r12: 0.634 ns). The 256 registers behind
  u_core.u_sample_store.u_engine_i_gate, above T0, arrived at 2.791 ns.
  Cause (probe p30, runs/r15_clock_wire.txt): clkbuf_2_3_1_core_clk, in
  the channel between T1 and T0, drives leaf buffers on both sides of T0,
  and its routed wires took 0.45 to 0.52 ns at slow, the only tree wires
  over 0.36 ns; the tree stage, which balances on placement estimates,
  read them at 0.15 to 0.18 ns at typical. dfeba67 has the ECO's slow
  rounds 1 and 4 buffer every clock wire over 0.4 ns at slow with a chain
  of sg13g2_buf_8 clear of the macros (five buffers here). Trials r15t and
  r15u meet the target: clk registers 1.979 to 2.741 and 2.740 ns, 0.762 ns
  of skew.
  Run r18's layout (trial r16u's, from the same flow) has no tree wire
  over 0.4 ns at slow, so the mend adds no buffer there; its clk skew is
  0.595 ns.
- Trial r15t (dfeba67) missed hold at fast by 0.076 ns (0.040 ns at
  typical), model_low_word[8] to A_DIN[8] of model SRAM M1: the ECO's
  last slow round, which mends only and routed its own nets, buffered
  that path's net after the last hold repair. e1395c7 makes that round
  edit only and adds a fast round 10h that repairs hold and routes its
  nets; trial r15u reads +0.090 ns of hold at fast (review R33).
- Less recovery margin at slow in shift and capture: +0.911 ns in run
  r18 and trial r16u, +0.265 ns in trial r15u (r14 +0.314 ns, r12 +1.553 ns). In r15u
  it was rst_n to a command-sender RESET_B under the functional
  set_max_delay, through 22 stages of fanout buffers, most of them
  sg13g2_buf_1 and buf_2 from the flow's and the ECO's repair_design,
  7.74 ns in all. In r18 the path runs from rst_n to
  u_core.u_command_sender.request_seen's RESET_B; its stages were not
  read, and the cause of the loss against r12 was not traced further. It
  passes.
- The ECO repairs hold at the slow corner only in rounds 1 and 2, before
  the first route. In trial r14t the first route left A_ADDR[0] of T0 and
  T1 at -0.005 ns of slow hold; round 7's repair_design then buffered the
  net, and the run ends at +0.155 ns at sign-off. A round-7 hold repair at
  slow was probed (probe p21) and reverted, since no full run carries it.
- Release 1.0's sign-off modes all held scan_en by case analysis, so its
  switch between shift and capture was timed in no mode (R37). Release
  1.0's layout keeps that gap; its ECO's last reports read -0.15 ns on
  scan_en to the SCE pins of u_core.u_spi_target's shift registers under
  the flow's own constraints only (record r14). From 1cee1df the shift
  mode times scan_en at every corner, and run r18 passes it there.
- The ECO's metal patch list (flow/metal_patches.txt) is made for release
  1.2's layout, the one that commit 9c448f7 builds: its one patch fills a
  5 nm Metal2 step that the flow's detailed route leaves in net _26968_
  and does not report (R39). On a layout whose route differs there, the
  script refuses the patch and the ECO stops, and the list must be made
  again from that layout's DRC markers. The router's cause of the step, a
  wire 5 nm off its vias at one pin, was not traced further.
- An update that started with a frame ready keeps its frame only when the
  sender chooses the ready frame by the update's last cycle, that is when
  HALF_INDEX counts the sync edge two or more cycles before STATUS update
  busy falls (*Ballina-MPC specification*, Command sender). With the edge
  counted one cycle before or in that cycle, the ready frame is sent and
  the update's frame is discarded, so the next sync edge sends nothing and
  counts in LATE_COUNT. The step rule holds in every placement; keeping
  the frame there needs an RTL change and a new layout.
- A second `make gds` or `make signoff` in the same build folder runs the
  ECO stage and the seal ring and fill again (about 1:30), since flow-gds
  runs the phony flow-eco every time. In trial r16u the flow's own finish
  step ran again too, which was not traced. Run a later step's targets by
  hand on a finished build.
- Release 1.0 is made at commit 6fb1c4b with the design not signed off.
  Its release run (`signoff run signoff/ballina.toml --release` on r12's
  layout, 49:43) ended SIGNOFF FAIL on routing:top_layer alone, the
  'tool:' row, since a release admits no open row: 28 groups passed,
  record 37 of 37 within tolerance of r12's figures (runs/r12_release.txt).
  Release 1.2's release run was not made (Release 1.2, above).
- The bench runs on Verilator, which has two states: a flop whose reset
  is taken out starts at 0 there, so such a fault shows only where the
  flop was 1 before a reset. The resets run latches a trip before a reset
  for the host bridge's core_ready, whose reset clears the trip latch (a
  bridge with that reset removed fails it). The four-state reset
  simulation of the netlist (`make xcheck-sim`) was not run on that
  fault.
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
