Runs
====

Each row is a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty. Placed
figures use ideal clocks and wire estimates from placement, as read by the
project's mode report (``make flow-timing``). Area is standard cells without
fill plus macros, over the L-shaped core.

======  ==========  ================  =============  ============  =============  ========  =========  ===================
Run     Commit      Stage reached     Setup WNS      Setup TNS     Hold WNS       Overflow  DRC count  Area (utilization)
======  ==========  ================  =============  ============  =============  ========  =========  ===================
r00     8589451     synthesis         not timed      not timed     not timed      n/a       n/a        0.635 mm2 cells
r01     8589451     detailed place    -0.271 ns      -1.532 ns     -0.467 ns      n/a       n/a        1.759 mm2 (50.8%)
r02     462f359     detailed place    -0.367 ns      -1.564 ns     -0.490 ns      n/a       n/a        1.759 mm2 (50.8%)
r02     462f359     clock tree probe  -0.55 ns       -3.65 ns      -1.07 ns       n/a       n/a        not read
r03     0465afa     detailed place    -0.545 ns      -4.566 ns     -0.492 ns      n/a       n/a        1.763 mm2 (50.9%)
r03     0465afa     tree and repair   -0.04 ns       not read      not read       n/a       n/a        not read
r03     0465afa     routed, sign-off  -4.156 ns      see record    -1.182 ns      0         2          1.883 mm2 (54.4%)
r04     6451591     routed, sign-off  -3.554 ns      see record    -3.049 ns      0         0          not read
r04     af85724     first ECO         -1.408 ns      -11.9 ns      -1.757 ns      0         19,000     0.930 mm2 cells
r05     ee3c1d1     routed, sign-off  -3.827 ns      -100.2 ns     -1.975 ns      0         0          1.883 mm2 (54.4%)
r05     4d630b5     full sign-off     -3.827 ns      -100.2 ns     -1.975 ns      0         1,143      1.883 mm2 (54.4%)
r05     e4f394e     ECO, flow report  -0.14 ns       -0.70 ns      -0.12 ns       0         not run    not read
r05     8754d41     ECO, sign-off     -0.142 ns      -0.699 ns     -0.158 ns      0         not run    0.939 mm2 cells
r06     e4f394e     ECO, flow report  -0.64 ns       -6.65 ns      -0.08 ns       0         not run    not read
r06     e4f394e     every DRC deck    not timed      not timed     not timed      n/a       564 (*)    not read
r07     68765a6     tree, stopped     not read       not read      -1.916 ns      n/a       n/a        0.806 mm2 cells placed
r07h    1feab43     global route      +0.094 ns      0.0 ns        not repaired   0         n/a        not read
r07h    1feab43     routed, sign-off  -1.597 ns      -4.5 ns       -2.623 ns      0         not run    not read
r07h    90ec5ca     ECO, sign-off     -0.555 ns      -2.919 ns     -0.238 ns      0         5 (*)      1.880 mm2 (52.0%)
r07h    1acafe5     ECO 2nd pass      -0.38 ns       -1.30 ns      +0.09 ns       0         not run    not read
r07h    trial       ECO 2nd, scaled   -1.78 ns       -2.33 ns      -0.28 ns       0         not run    not read
r08     f1b83e4     global route      +0.093 ns      0.0 ns        not repaired   0         n/a        not read
r08     1acafe5     ECO, sign-off     +0.261 ns      0.0 ns        -0.159 ns      0         0 (*)      1.898 mm2 (52.5%)
r08     f1f1419     ECO 2nd pass      +0.11 ns       0.0 ns        +0.101 ns      0         not run    not read
r09     7b845fe     global route      +0.093 ns      0.0 ns        not repaired   0         n/a        not read
r09     7b845fe     ECO, sign-off     +0.277 ns      0.0 ns        -0.0002 ns     0         0 (*)      1.898 mm2 (52.5%)
r09     c7e1984     ECO last round    not read       not read      +0.09 ns       0         not run    not read
r10     147f437     ECO, sign-off     +0.111 ns      0.0 ns        +0.083 ns      0         0 (*)      1.898 mm2 (52.5%)
r10     147f437     release run       +0.111 ns      0.0 ns        +0.083 ns      0         0 (*)      1.898 mm2 (52.5%)
r10     661c7a1     ECO 2nd pass      +0.05 ns       0.0 ns        +0.04 ns       0         not run    not read
r10     trial       flow DB, rc1      +0.10 ns       0.0 ns        not repaired   0         not run    not read
r10     f5be4bc     flow DB, rc2      -0.22 ns       -0.22 ns      not repaired   0         not run    not read
r10     f5be4bc     ECO on rc2        -2.25 ns       -45.42 ns     +0.23 ns       0         not run    not read
r11     13c95b9     ECO, sign-off     +0.240 ns      0.0 ns        +0.044 ns      0         0 (*)      1.899 mm2 (52.5%)
p17     a5e7f3b     peak workload     not timed      not timed     not timed      n/a       not run    not read
r12     6fb1c4b     ECO, sign-off     +0.240 ns      0.0 ns        +0.044 ns      0         0 (*)      1.899 mm2 (52.5%)
r12     6fb1c4b     release run       +0.240 ns      0.0 ns        +0.044 ns      0         0 (*)      1.899 mm2 (52.5%)
r12     6fb1c4b     every DRC deck    not timed      not timed     not timed      n/a       38 (*)     not read
p18     6fb1c4b     grid, wells part  not timed      not timed     not timed      n/a       516 (*)    not read
p18     9a11bb8     grid, wells part  not timed      not timed     not timed      n/a       0 (*)      not read
p19     0d51907     fill, part 5      not timed      not timed     not timed      n/a       0 (*)      not read
r13     0d51907     ECO, stopped      -2.18 ns       -14.47 ns     +0.04 ns       0         not run    not read
r13c    5c80f5c     ECO round 6       -0.67 ns       -5.44 ns      not read       0         not run    not read
p20     6566a84     ECO round 7       +0.415 ns      0.0 ns        not read       n/a       not run    not read
r14t    6566a84     ECO, GDS          +0.11 ns       0.0 ns        +0.07 ns       0         not run    not read
p21     ebc25af     ECO round 7       +0.403 ns      0.0 ns        +0.158 ns      n/a       not run    not read
r14     6566a84     ECO, sign-off     +0.112 ns      0.0 ns        +0.067 ns      0         0 (*)      1.900 mm2 (52.6%)
r14e    4ce24e4     ECO rounds 10-11  not read       not read      -0.035 ns      0         not run    not read
r14f    d998e3e     ECO rounds 10-11  +0.237 ns      0.0 ns        +0.066 ns      0         0 (*)      not read
p30     6566a84     r14 clock tree    n/a            n/a           n/a            n/a       n/a        n/a
r15t    dfeba67     ECO, 4 groups     +0.381 ns      0.0 ns        -0.076 ns      0         not run    not read
r15     dfeba67     ECO, stopped      not read       not read      not read       0         not run    not read
r15u    e1395c7     ECO rounds 10-11  +0.380 ns      0.0 ns        +0.090 ns      0         0 (*)      not read
r16t    48ea8a2     global route      not read       not read      not read       n/a       not run    1.873 mm2 at the tree
r16u    c4a85be     ECO, sign-off     +0.447 ns      0.0 ns        +0.094 ns      0         1          1.896 mm2 (52.5%)
r16     2a1016d     ECO, stopped      not read       not read      not read       0         not run    not read
r18     9c448f7     full sign-off     +0.447 ns      0.0 ns        +0.094 ns      0         0          1.896 mm2 (52.5%)
r19     773e7dd     ECO, stopped      not read       not read      not read       0         not run    not read
r19a    690780e     ECO, sign-off     not read       not read      not read       0         not run    not read
r19b    e60cf8a     ECO, sign-off     +0.42 ns       not read      not read       0         0          not read
r19c    9ccd517     ECO, sign-off     +0.431 ns      0.0 ns        +0.093 ns      0         0          1.909 mm2 (52.8%)
r20     9ccd517     full sign-off     +0.431 ns      0.0 ns        +0.093 ns      0         0          1.909 mm2 (52.8%)
======  ==========  ================  =============  ============  =============  ========  =========  ===================

Notes on the rows:

- r00 is the flow's synthesis at LANES = 1, 2 and 3, which set LANES. Its
  record gives the counts.
- r01 ran the flow files of commit 462f359 on the RTL of commit 8589451, with
  an earlier scan input budget. Its hold figure is from before the clock
  tree, at the macros' data pins. Its record gives the paths.
- r02 is the same flow on the RTL with the trace enable fix. Its tree probes
  (record r02) stopped before repair, and its figure is the project's clock
  report at the slow corner alone, since the flow's two-corner session mixes
  the generated clocks' latency.
- r03 adds the tree hooks and the flow's scan_en and command hold settings.
  After the tree and the flow's repair (930 hold buffers) the project's
  report gives a setup WNS of -0.04 ns at the slow corner and 0.00 ns at the
  fast one, with wires estimated from placement. Its routed row is
  sign-off's (``--only timing,layout``): extracted parasitics, worst mode and
  corner, router violations after detailed routing. LVS on its GDS found the
  one supply short. The record gives the causes.
- r04 is the current RTL (commit 8258cae) on the flow of commit 6451591.
  Its first row is sign-off's timing group on the flow's final database;
  the hold figure is the test modes' ``sync`` input, timed at the pins
  before commit e761f80. Its second row is the timing and layout groups
  after the first version of the ECO stage, whose database was written
  after extraction and so lost the router's patches (the DRC count is the
  router checker's minimum-area count). Record r04 gives both.
- r05 is the release candidate: r04's synthesis, the feeds of R21 and R22,
  the long tree wires buffered, and the flow's own final database judged
  by the full sign-off run (``-D variant=base``); its hold figure is the
  test modes' adc_data inputs. The ECO stage ran on it up to its routing
  round, which had not ended when the run had to start. Record r05 gives
  every figure.
- r05's full sign-off row is the run of every check on r05's routed, sealed
  and filled GDS (``-D variant=base``, the flow's own final database), every
  DRC deck finished (5.7 hours). Its DRC count is sign-off's, without the
  906 Pad.fR markers that it leaves uncounted where the kit's bond pad meets
  its I/O cell. Record r05 gives the items.
- The ECO rows are the ECO stage's own reports on the flow's extraction,
  scaled as sign-off scales its corners: setup at func slow, hold the worst
  of func fast and shift slow after routing. They are not sign-off figures.
  Record r06 gives both.
- r05's ECO sign-off row is run r05_eco2 (``--record``, every group but
  drc) on the ECO variant: hold is the worst over modes (shift and capture
  at fast, adc_data inputs); func fast hold is -0.019 ns. LVS, IR (0.309%)
  and power (71.7 mW) pass. Its verdict, FAIL, came from two pending rows
  (output hold, recovery) under which nothing failed any more; they are
  removed. runs/signoff.csv is written by that run's ``--record``.
- r06's every-deck row is run r06_drc (``signoff run signoff/ballina.toml
  --only drc -D work=flow_r06``, the kit's extra rules included) on r06's
  GDS with the kit's filler, the first layout with the 1.8 um trace seam.
- r07 is the 52% outline with the repair after global routing; its tree
  stage's hold repair, both corners loaded, was stopped after some 1,800
  iterations (its hold figure is that repair's worst, with estimated
  wires). r07h is the same flow with the tree stage repairing setup alone
  and hold left to the ECO stage. Its global-route row is the flow's own
  repair on the global route's parasitics; its routed row is run r07h_base
  (the flow's own final database, ``--only timing``), whose hold was left
  to the ECO stage; its ECO row is run r07h, every group, the extra DRC
  rules left out. Record r07 gives every figure.
- (*) DRC counts leave out the 906 Pad.fR markers that sign-off does not
  count. r06: wells 517 NW.b1, density 47, extra rule parts 1 to 5 0,
  part 0 unfinished at the time of writing. r07h: sign-off
  counts 5 (NW.b1 1, TV1.b 3, M5.b 1); density passes; the deck's other
  516 NW.b1 markers lie inside T1 and T2, which sign-off reads as black
  boxes; LVS passes (record r07).
- The two r07h ECO second-pass rows are trials on r07h's ECO database
  (its round 5 output), ECO reports on the ECO's own extraction, not
  sign-off figures: setup at func slow after the pass's route, hold at
  func fast after it. Trial r07h_eco2p is the second pass that commit
  1acafe5 adds (slew and capacitance mend, setup with 0.4 ns of margin,
  fast hold, one route of 318 nets): setup -0.92 to -0.38 ns (one endpoint
  below zero, the BIST controller's fail[2], on an sg13g2_buf_1 net that the
  route made 0.356 pF from 0.243), fast hold -0.23 to +0.09 ns, the ECO's
  slew count 103 to 25. Trial r07h_eco2s repeated it with every estimated
  signal wire's resistance and capacitance scaled by 2.4, the ratio of the
  changed nets' extracted to estimated wire capacitance in r07h_eco2p: its
  repair ended at -0.76 ns on the scaled estimates, changed 370 nets where
  r07h_eco2p changed 231, and the routed result was worse (setup -1.78 ns,
  fast hold -0.28 ns). The scaling is not taken into the flow.
- r08 is one ``make signoff`` in a fresh clone (record r08), made at commit
  f1b83e4 and fast-forwarded to 1acafe5 before its ECO stage; the flow
  files of every stage before the ECO are the same in both. Its global
  route row is the flow's own repair after global routing; its sign-off
  row is run r08 on the ECO variant, every group but the kit's extra DRC
  rules: setup passes in every mode and corner, func and bist hold pass,
  and the hold figure is shift and capture at fast (adc_data inputs). (*)
  DRC: sign-off counts 0; the 906 Pad.fR and the 516 NW.b1 markers inside
  T1 and T2 are not counted.
- Trial r08_eco7 (row "ECO 2nd pass" at f1f1419) reran the ECO's second
  pass on r08's databases (its first pass's routed output and
  extraction), with the clock-pin slew mend, the 15% capacitance margin and
  the fast shift-mode hold round. ECO reports, not sign-off figures: the
  slow round buffered two clock leaves (six pins at 0.152 to 0.218 ns of
  slew at slow) and net21118, and read -1.46 to +0.279 ns of setup
  (estimated); the shift-mode round read -0.234 to +0.101 ns of fast hold
  (adc_data[3] -0.17 ns before it, 22 hold buffers); the routing round
  added 115 antenna diodes. On the routed result at slow: setup +0.11 ns,
  hold +0.25 ns, no slew or capacitance miss but the bond pads' own
  (listed under sign-off's macro pins), no clock pin over 0.12 ns of slew,
  net21118 at 57 fF. The routing round's own report read -0.02 ns of fast
  hold on scan-enable pins (SCE) of u_model0's read register, which the
  ECO's constraints time with scan_en free and which every sign-off mode
  holds constant. The hold figure in the row is the shift-mode round's.
- Run r08_record is sign-off again on r08's layout with the corrected
  pending rows and ``--record`` (SIGNOFF OPEN, 25 groups pass, the open
  ones only under pending rows); runs/signoff.csv is its record.
- r09 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at
  commit 7b845fe, unchanged while it ran (record r09). Up to the flow's
  final database it repeats r08 figure for figure; its ECO stage adds the
  clock-pin slew mend, the capacitance margin and the second pass's fast
  shift-mode hold round. Sign-off (SIGNOFF FAIL, 26 groups pass): setup
  passes in every mode and corner, electrical and clocks pass, DRC 0 and
  LVS 26 of 26; the hold figure is one SRAM data pin at fast in every mode,
  u_cand[0] A_DIN[12], 0.2 ps short; routing open under top_layer. Its
  figures are runs/signoff.csv. (*) as r08.
- Trial r09_eco9 (row "ECO last round" at c7e1984) reran r09's last ECO
  routing round (round 9) on its own input with commit c7e1984's hold
  mend, which reads the extraction again before its delay cells. ECO
  reports on its own extraction at fast, not sign-off figures: the mend
  put 12 delay cells where r09's round put 10, among them one before
  u_core.u_cand[0].u_macro/A_DIN[12], which the routed result reads at
  +0.230 ns (r09: -0.0002 ns at sign-off; on that path the ECO's
  extraction and sign-off's agreed to 0.1 ps). At fast, the shift mode's
  worst hold is +0.09 ns, and in the functional mode no endpoint misses
  but the scan-enable pins (SCE) of u_model0's read register (-0.02 ns),
  which the ECO's constraints time with scan_en free and every sign-off
  mode holds constant.
- r10 is one ``make signoff`` in a fresh clone at commit 147f437,
  unchanged while it ran (record r10), compared with r09's record (20 of
  20 figures within its tolerance). Up to the flow's final database it
  repeats r09; its ECO stage reads the extraction again before the hold
  mend (c7e1984). Sign-off (SIGNOFF FAIL, 27 groups pass): setup and hold
  pass in every mode and corner (hold +0.083 ns at fast, r09's A_DIN[12]
  miss closed), clocks pass, DRC 0 and LVS 26 of 26; electrical fails on
  one capacitance pin at slow, u_core.u_host_bridge.model_low_word[14]/Q,
  303.9 fF against 300, which the ECO's round 7 had counted within its
  15% margin and not buffered; routing open under top_layer. make signoff
  took 4:27:55 and ran every target. (*) as r08.
- r10's release row is ``signoff run signoff/ballina.toml --release`` on
  r10's layout in the same clone (77 minutes, beside r10's sign-off):
  SIGNOFF FAIL, 27 groups pass; routing fails on top_layer, since a
  release admits no pending row, and electrical on the same pin. Release
  1.0 is not made.
- Trial r10_eco7 (row "ECO 2nd pass" at 661c7a1) reran the ECO's second
  pass (rounds 7 to 10) on r10's databases (its first pass's routed output
  and extraction) with commit 661c7a1's mend of pins within the
  capacitance margin. ECO reports on its own extraction, not sign-off
  figures: round 7 found 44 pins within 15% of their capacitance limits,
  22 of them the bond pads' (left alone), and added 26 buffers, one of
  them on u_core.u_host_bridge.model_low_word[14]/Q; round 9 routed 168
  nets and added 130 antenna diodes. On the routed result at slow: setup
  +0.05 ns (the clk group +0.15 ns), hold +0.25 ns, no capacitance miss but
  the bond pads' own, the highest other pin at 265.7 fF against 300. At
  fast: shift-mode hold +0.04 ns (trace2's A_DIN[3]); in the functional
  mode nothing misses but the scan-enable pins (SCE) of u_model0's read
  register (-0.01 ns), which every sign-off mode holds constant. The
  flow's capacitance-margin check was seen to fail (FLW-0974) when given a
  margin of 100%, under which no pin lies outside it.
- r11 is one ``make signoff`` in a fresh clone at commit 13c95b9,
  unchanged while it ran (record r11), compared with r09's record (20 of
  20 figures within its tolerance). Up to the flow's final database it
  repeats r10; its ECO stage buffers every pin within the capacitance
  margin (661c7a1). Sign-off: **SIGNOFF OPEN**, 28 groups pass and none
  fails; routing is open only under its pending row (top_layer). Setup
  and hold pass in every mode and corner (hold +0.044 ns at fast on
  trace2's A_DIN[3]), no slew, capacitance or fanout miss at any corner
  (r10's model_low_word[14] closed), clocks pass, DRC 0 and LVS 26 of 26.
  make signoff took 3:31:46 and ran every target. (*) as r08.
- Probe r10_rc and trials r10_rc1 and r10_rc2 (rows "flow DB") look at the
  flow's own final database, which read -1.89 ns of setup at func slow on
  the ECO's extraction in r08 to r11 while the repair after global routing
  had ended at +0.093 ns on its own estimates. The probe loaded r10's
  5_1_grt.odb with the global route's parasitics and then the ECO's slow
  extraction of r10's routed layout: over the 531 nets on the 20 worst
  paths the two agree in sum (ratio 0.98), but the worst path's two long
  nets (from _46999_, an sg13g2_o21ai_1, and _47180_, an sg13g2_xnor2_1)
  read 141 and 146 fF on the estimate and 250 and 259 fF extracted. Their
  guides lie mostly on Metal5. A least-squares fit of the extracted
  capacitance of r10's 22,310 routed nets longer than 20 um to their wire
  length per layer (scripts/fit_layer_rc.py) gives 0.126, 0.157, 0.160 and
  0.175 fF/um for Metal2 to Metal5 at nominal, where the platform's file
  gives 0.169, 0.183, 0.166 and 0.0857. Both trials ran global route with
  its repair and detailed route from r10's 4_cts.odb, on 4 threads beside
  r11, and were judged by the ECO's slow extraction and report of the
  routed database (ECO figures, not sign-off's; hold is not repaired in
  the flow, as in r10).
  Trial r10_rc1 set the fitted capacitances with set_layer_rc but without
  -resistance, which set_layer_rc takes as zero: its estimates had no wire
  resistance on Metal2 to Metal5, its repair after global routing ended at
  -0.17 ns, the routed database read +0.10 ns (38 slew and 22 capacitance
  misses at slow), and the finish stage's IR report then stopped on
  PSM-0021 (zero layer resistance). flow/layer_rc.tcl at f5be4bc keeps the
  platform's resistance for each layer.
  Trial r10_rc2 ran that file: repair_design added 383 buffers where r10's
  added 263, repair_timing ended at -0.02 ns on the estimates, and the
  routed database read -0.22 ns at one endpoint (u_core.u_lane[0].excess_s10[16],
  TNS -0.22 ns), with 31 slew and 18 capacitance misses at slow, the
  latter the bond pads' (r11's flow database: -1.89 ns, TNS -6.65 ns, 69
  and 70). The target, within 0.3 ns of zero, is met in this trial; no
  clean-checkout run has used the file, so it is off by default
  (``BALLINA_LAYER_RC=fitted``).
  Trial r10_rc2_eco (row "ECO on rc2") ran the ECO stage (``make
  flow-eco``, 8 threads, flow/eco.tcl unchanged) on that routed database
  after the flow's finish stage. ECO reports, not sign-off figures: round
  1 needed 6 slew buffers where r11's needed 72, and round 6 read -0.51 ns
  (TNS -2.49 ns) where r11's read -1.48 ns (TNS -12.27 ns). Round 7's
  repair_timing, on placement estimates for the nets it changes, then
  inserted 52 buffers and ended at -0.075 ns; among them is a chain of 43
  sg13g2_buf_1 in series (rebuffer22848 to rebuffer22884 and others) on
  the path to u_core.u_lane[0].excess_s10[6]. Routed and extracted (round
  10), that path reads -2.25 ns and the stage -45.42 ns of TNS at slow,
  with hold +0.23 ns at slow. r11's round 7 inserted 4 buffers. The
  fitted file therefore stays off by default: with it, the ECO's second
  pass needs its setup repair kept from building such chains before a
  clean-checkout run can use it. No sign-off ran on this trial.
- Probe p17 (row "peak workload") ran sign-off's bench, power and ir
  groups (``--only bench,power,ir``, 4 jobs) with the new workload run of
  commit a5e7f3b on r11's layout (the flow folder of r11's clone). The
  power window on the final netlist was 403,218 to 403,694 ns, the same as
  on RTL, with the same counts (candidate table 58 reads, one read of each
  model macro, one read of u_trace0, two writes to each bank B macro, 24
  ADC words, 29 command beats). Power was 91.97 mW (pads 20.31 mW, macros
  3.24 mW), IR 0.344% VDD and 0.338% VSS. scripts/power_report.py then
  failed on the bench figures, which report.json keeps as plain numbers at
  its top level; 6fb1c4b fixes it, and the page wrote from p17's output.
- r12 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at
  commit 6fb1c4b, the release 1.0 commit (record r12). It ran 3:39:41 and
  ended SIGNOFF OPEN on the 'tool:' row alone. Its flow repeats r11's
  databases byte for byte, so every figure but power and IR is r11's. The
  new peak workload gives 91.97 mW and 0.344% VDD drop. ``--record``
  rewrote runs/signoff.csv, since the power figures and the window's
  figure names changed.
- r12's release row is ``signoff run signoff/ballina.toml --release`` in
  r12's clone on r12's layout, after its sign-off (8 jobs):
  it ran 49:43 and ended SIGNOFF FAIL (exit status 1) on routing:top_layer
  alone, since a release admits no open row. 28 groups passed, among them
  record (37 of 37 within tolerance of r12's runs/signoff.csv); lock,
  frozen, rebuilt, levels and faults were not applicable. The whole output
  is runs/r12_release.txt.
- r12's every-deck row is ``make drc-every`` (4 jobs), run in r11's clone
  on r11's GDS, which r12's equals byte for byte (SHA-256 54f75ae3c428...).
  Every part finished in 4:46 (runs/r12_drc_extra.txt). The count is the
  maximum rule set's 38 filler-space markers (M2Fil.b 11, M3Fil.b 26,
  M4Fil.b 1) between shapes of the project's tiled fill; sign-off does not
  count the 516 NW.b1 inside T1 and T2, nor the Pad.fR markers. Parts 0
  and 4 ran 16,610 and 12,693 s and found 0.
- Probe p18 ran sign-off's drc group (``--only drc -D work=NAME -D
  variant=base -D stage=2_4_floorplan_pdn``, 4 jobs) on the grid stage of
  r12 and on that of commit 9a11bb8 (trace pair seam 3.54 um), each
  streamed with the macros merged by the flow's def2stream step. The row
  counts NW.b1 in the wells part: 516 inside T1 and T2 on r12's grid
  stage, 0 on the new one; sign-off counted none of them (inside black
  boxes). Both also show one NW.b at the core's lower left corner and the
  items of a grid stage (unplaced cells, no fill). The kit's wells rules
  run directly on r12's whole final GDS, with the macros' own layouts,
  found no marker (1,178 s). Cause and runs: runs/r13_nwell_cause.txt.
- Probe p19 ran the kit's maximum rule set, part 5, directly on copies of
  r12's filled GDS and of r12's sealed GDS filled by the script of commit
  0d51907, with the SRAM macro cells emptied: 38 filler-space markers
  before, 0 after, every other fill rule 0 in both
  (runs/r13_fill_probe.txt).
- r13 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at
  0d51907, the first release 1.1 candidate, stopped by hand after its GDS
  as its sign-off began (record r13). The row's figures are the ECO
  stage's own last reports: setup at slow -2.18 ns (TNS -14.47 ns), hold
  at fast +0.04 ns after round 9. The ECO's fourth round built a chain of
  33 buffers on estimated wires, which read -2.57 ns once routed.
- Trial r13c ran the ECO stage of commit 5c80f5c (chain guard, antenna
  margin in round 5) on r13's base databases, copied into a clone of that
  commit. The row gives its slow report after the first route (round 6):
  -0.67 ns, against r13's -2.57 ns at the same point. Its round 7 stopped
  at -0.409 ns on its estimates; its last rounds had not ended when the
  session stopped (record r13).
- Probe p20 read the worst slow path on r13c's inputs of the ECO's seventh
  round: an sg13g2_o21ai_1 in the channel below model SRAM M1 drove 138 fF
  round the macro at 1.60 ns. It then ran that round of flow/eco.tcl at
  commit 6566a84 (slow stages buffered before repair_timing) on the same
  inputs: 12 stages of 0.832 to 1.599 ns mended, and repair_timing went
  from -0.901 to +0.415 ns on its estimates with 22 resized cells and no
  new buffer, where r13c's round ended at -0.409 ns. The row's figures are
  that round's estimates before its route (runs/r14_stage_mend.txt).
- Trial r14t ran the ECO stage of commit 6566a84 (slow stages buffered),
  then its report, GDS, seal ring and fill, on r13's base databases copied
  into a clone of that commit; the flow before the ECO stage does not
  change between 0d51907 and 6566a84. It ran 1:33:11 on 8 threads. The
  row gives the ECO's last reports: setup +0.11 ns in the clk group at
  slow (u_core.u_mbist_controller.fail[4]), hold +0.15 ns at slow and
  +0.07 ns at fast after round 9. The report's worst setup figure, -0.15
  ns, lies in its group 'path delay', on scan_en to the SCE pins of
  u_core.u_spi_target's shift registers, which only the flow's
  constraints time (scan_en left free); sign-off's modes hold scan_en
  constant (record r14). GDS SHA-256 7260ea7e5344....
- Probe p21 ran the ECO's seventh round with hold repaired at the slow
  corner (commit ebc25af) on r14t's inputs of that round, where the first
  route had left A_ADDR[0] of T0 and T1 at -0.005 ns of slow hold: 5 hold
  buffers, slow hold +0.158 ns and setup +0.403 ns on its estimates. r14t's
  own seventh round buffered that net in repair_design, and its final
  slow hold reads +0.15 ns, so ebc25af was reverted (069a82d) and no full
  run carries it.
- r14 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at
  6566a84, the second release 1.1 candidate (record r14): 3:55:12, status
  2. Sign-off ended SIGNOFF FAIL: 26 groups passed, electrical failed on
  fanout22718/X at 325.1 fF against 300 at slow, routing open on its
  'tool:' row. The clock report missed the plan's clk skew at typical,
  0.807 ns against 0.8. The row's timing is sign-off's: setup +0.112 ns at
  func slow, hold +0.067 ns at fast. DRC: 0 counted (906 Pad.fR inside
  the bond pads' black boxes not counted), and the wells part reads 0
  NW.b1. Its GDS (SHA-256 7260ea7e5344...) equals trial r14t's.
- Trials r14e and r14f ran the new ECO round 10 (a slow round that only
  mends, on the routed extraction of round 9) and the reports of round 11,
  then the ECO's report and GDS, the seal ring and the fill, in a clone
  of the named commit on a copy of r14's databases after round 9; rounds
  1 to 9 do not change between 6566a84 and d998e3e. Each was then judged
  by ``signoff run signoff/ballina.toml --only
  electrical,slack,antenna,clocks`` (8 jobs). r14e (4ce24e4) mended 3
  capacitance pins and 6 slow stages: electrical passed, 37 of 37, and
  slack failed on one endpoint, scan_in[2] to
  u_core.u_host_bridge.infeasible_count[12] (SCD), -0.035 ns of hold at
  fast in every mode, since three of the stages were hold delay cells on
  that path (row: that hold figure). r14f (d998e3e) leaves delay cells
  alone and mended 3 pins and 3 stages: electrical 37 of 37, slack 78 of
  78, antenna and clocks pass; setup +0.237 ns at func slow, hold +0.066
  ns at fast, clock-pin slew 93.9 ps at typical. Its GDS's SHA-256 begins
  767f4e82f401. Sign-off's drc group on it (``--only drc``, 4 jobs)
  passed, 3 of 3 items, 2,517 s: 0 counted (906 Pad.fR inside the bond
  pads' black boxes not counted), wells 0, density 0. The other groups
  were not run on r14f.
- Probe p30 read r14's clock tree on its final database at the typical
  corner, and the wire delay of each of the tree's 10,021 sink wires at
  slow and at typical on sign-off's extraction and on placement
  estimates. clkbuf_2_3_1_core_clk's wires across T0 took 0.45 to 0.52 ns
  at slow (estimated at 0.15 to 0.18 ns at typical); no other wire took
  over 0.36 ns. It then ran the ECO's first round of commit dfeba67 on
  r14's round-1 inputs: five clock-wire buffers (runs/r15_clock_wire.txt).
- Trial r15t ran the ECO stage of dfeba67, its report and GDS, the seal
  ring and the fill on r14's base databases (2:10:26), and was judged by
  ``signoff run signoff/ballina.toml --only
  electrical,slack,antenna,clocks`` (4 jobs), stopped before clocks
  ended: electrical 37 of 37 and antenna pass; slack failed, 70 of 78,
  on model_low_word[8] to A_DIN[8] of model SRAM M1, -0.076 ns of hold at
  fast and -0.040 ns at typical (row: the fast figure). Setup +0.381 ns
  at func slow. The clock report met every target: clk skew 0.762 ns at
  typical.
- r15 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone at
  dfeba67, started beside r15t and stopped by hand in the ECO's third
  round once r15t showed the hold miss. Its base 6_final.odb has the
  SHA-256 of r14's, and its ECO databases through round 2t those of
  r15t's.
- Trial r15u ran rounds 10, 10h and 11 of commit e1395c7, the ECO's
  report and GDS, the seal ring and the fill, on r15t's databases through
  round 9 (42:32), then the full ``signoff run signoff/ballina.toml`` (12
  jobs): 27 groups passed, routing open on its 'tool:' row, record failed
  on excepted_endpoints (20,488 against release 1.0's recorded 20,396).
  Setup +0.380 ns at func slow, hold +0.090 ns at fast, +0.253 ns at
  slow. DRC 0 counted (906 Pad.fR not counted; wells 0). The clock report
  met every target, clk skew 0.762 ns at typical. GDS SHA-256 begins
  0e7c4a30ee3a (runs/r15_clock_wire.txt).
- Trial r16t (48ea8a2, the first RTL of release 1.2) ran ``make gds`` in a
  fresh clone and was stopped in global route. Its tree stage read
  1,872,714 um2 of design area, 15.0k um2 over 7933101's at the same stage,
  and its worst path ran into the lanes' new window bounds (record r16).
- Trial r16u is ``make gds`` in a fresh clone of 1475119 (2:18:59), then
  ECO round 10h onward at c4a85be on its own round-10 database and the
  ``signoff`` target's steps at c4a85be (record r16). Sign-off ended
  SIGNOFF FAIL: 26 groups passed, drc failed on one M2.b notch inside net
  _26968_, routing open on its 'tool:' row. The row's timing is
  sign-off's: setup +0.447 ns at func slow, hold +0.094 ns at fast. GDS
  SHA-256 50f8a2364d53....
- r16 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
  2a1016d, stopped by hand in its fill at 14:27 once r16u showed that
  round 10h had left round 10's nets unrouted (R38). Its flow's final
  database and its ECO databases through round 10 have the SHA-256 of
  r16u's.
- r17 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
  88cb2f7, whose round 10h also routed net _26968_ again; it was stopped
  by hand in the flow's own stages once probe p42 showed that the route
  repeats the step. 88cb2f7 was reverted (1f3bb6d).
- Probe p42 ran round 10h on r16u's inputs with _26968_ routed again, and
  the flow's report and GDS: the net's Metal2 jog of 5 nm came back, and a
  clipped run of the kit's deck read the same M2.b marker. Probe p43 ran
  the metal patch of 9c448f7 on r16u's round-10h database, then the report
  and GDS: the clipped run reads no marker inside the window
  (runs/p42_metal_patch.txt).
- r18 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone
  of 9c448f7 with an empty build folder and an empty HOME, 16:22:09 to
  19:46:54 UTC (3:24:45), make's exit status 0: SIGNOFF OPEN, 27 groups
  passed, routing open on its 'tool:' row alone. Setup +0.447 ns at func
  slow, hold +0.094 ns at fast, DRC 0 counted. Its flow's final database
  is r16u's; its GDS has the SHA-256 of probe p43's (6686abd1b256...).
  Release 1.2 (record r18).
- Probe p44 ran ``make drc-every``'s command on p43's GDS, which is r18's
  byte for byte, beside r18 (3:12:29, 4 jobs): drc PASS, every part 0 but
  the 906 Pad.fR that sign-off does not count (runs/r18_drc_every.txt).
- Probe p45 ran the kit's stricter antenna deck on the same GDS (39:05):
  20 markers on two macro input gates, at 219.5 and 208.9, none over 220
  (runs/p45_antenna_strict.txt).
- Probe p47 ran the TopMetal2 space check on the grid stage's TopMetal2
  alone, of release 1.2 and of c353b87: five markers at the reported
  places on release 1.2's, none on c353b87's; the kit's own TM2.bR marks
  no pair of wide lines (runs/p47_topmetal2_space.txt).
- Probe p48 ran the kit's stricter antenna deck on r19's base 6_final
  database without and with round 10d's diodes: 225.3 inside u_cand[0]
  without, no marker with (runs/p48_antenna_diodes.txt).
- r19 is ``make flow-finish`` in a fresh clone of c353b87, then
  ``make signoff SIGNOFF_ARGS=--record THREADS=8`` at 773e7dd, stopped in
  round 10d on DRT-0352 (make's exit status 2). r19a, r19b and r19c ran
  the ECO's rounds from 10d or 10m onward and the sign-off targets by hand
  on its saved databases: r19a failed sign-off's electrical group on 47
  SRAM input slews (stopped before drc), r19b failed it on one
  (u_trace2's A_DIN[4], 0.6928 ns against 0.5952), r19c ended SIGNOFF
  OPEN on the routing 'tool:' row alone, with the stricter antenna deck
  and the TopMetal2 space check clean (record r19). r19c's
  figures in this table are sign-off's; r19b's setup is the ECO's slow
  report.
- r20 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone
  of 9ccd517 with an empty build folder and an empty HOME, 15:04:24 to
  18:56:00 UTC (3:51:36), make's exit status 0: SIGNOFF OPEN, 27 groups
  passed, routing open on its 'tool:' row alone; the stricter antenna deck
  and the TopMetal2 space check 0 markers. Its databases and GDS have the
  SHA-256 of r19c's (record r20).
