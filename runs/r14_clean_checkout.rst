r14: the second release 1.1 candidate build (6566a84)
======================================================

r14 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the
repository at commit 6566a84, with an empty build folder and an empty
HOME, on 8 threads (``THREADS`` 8; sign-off on 12 jobs and its BIST power
variant beside it on 3). It ran 3:55:12 (16:58:25 to 20:53:37 UTC) and
ended with status 2: every target ran, and two figures that release 1.0
passes miss. **r14 is not a release.** Release 1.0 (6fb1c4b, record r12)
stays the release.

- Sign-off: **SIGNOFF FAIL**, 26 groups passed; electrical failed on one
  pin, fanout22718/X at 325.1 fF against 300 at the slow corner in every
  mode; routing open on its 'tool:' row alone.
- The project's clock report missed the plan's skew target for clk at
  typical: 0.807 ns against 0.8 (r12: 0.634 ns).

Changes since r12
-----------------

The RTL and the constraints are r12's. The flow changed in:

- 9a11bb8: the trace pair's seam is 3.54 um (was 1.86), and the floorplan
  check's macros:back_to_back wants over 3 um (record r13);
- 0d51907: the tiled fill keeps the filler space between its own shapes
  (runs/r13_fill_probe.txt);
- 9fc3099 and aa2cbb9: the ECO's antenna repair in round 5 keeps 10% under
  the kit's cumulative limits;
- 5c80f5c: the ECO's slow rounds take out chains of more than four new
  buffers;
- 6566a84: the ECO's slow rounds buffer each stage slower than 0.8 ns on a
  path within the setup margin (runs/r14_stage_mend.txt).

Flow, wall time of each step
----------------------------

From the results' dates. Beside the run: trial r14t in its first 1:33,
then the kit's stricter antenna deck on r14t's GDS, a local CI run and
probes p20 and p21.

.. code-block:: text

   synthesis               1:06      tree                     3:57
   floorplan               1:07      global route and repair 21:09
   placement              11:05      detailed route          47:15
   finish (fill, report)   7:06      ECO stage, 10 rounds  1:10:53
   ECO report and GDS      7:45      seal ring and fill       7:20
   sign-off               44:56      project's checks        11:33

Every database up to the flow's final one (base 6_final.odb, SHA-256
7465649f6f39...) has the SHA-256 of r13's; the ECO's databases repeat
trial r14t's (below), and so does the sealed and filled GDS: SHA-256
7260ea7e534484fe0c4664afb15ff799617e0a3d38fafc7d3a20a4311fae950e. The
tiled fill's read-back found 0 touching and 0 close pairs on Metal1 to
Metal5 (92,255, 113,356, 70,141, 67,335 and 99,219 fill shapes).

Sign-off (inside ``make signoff``, 12 jobs; BIST variant beside it on 3)
------------------------------------------------------------------------

.. code-block:: text

   mode     corner   setup WNS    hold WNS
   func     slow     +0.112 ns    +0.155 ns
   func     typ      +2.030 ns    +0.152 ns
   func     fast     +2.952 ns    +0.067 ns
   bist     (as func)
   shift    slow     +0.314 ns    +0.155 ns   (setup figure: recovery, rst_n to
   shift    typ      +3.449 ns    +0.152 ns    command_sender word[23] RESET_B)
   shift    fast     +5.267 ns    +0.067 ns
   capture  (as shift)

   slack: 78 of 78 items pass
   setup worst: u_core.u_mbist_controller.expect_2 to fail[4] (func slow)
   hold worst:  scan_in[3] to u_core.u_sample_store.g_fill[3].v1_word[4] SCD
                (fast, every mode)
   electrical:  FAIL, 33 of 37: fanout22718/X 325.1 fF (at most 300) at slow
                in each of the four modes; no slew or fanout miss
   clocks:      pass, 38 of 38 (clock-pin slew at typical 93.9 ps at worst)
   drc:         0 items (906 Pad.fR inside the bond pads' black boxes not
                counted; density passes; the kit's extra rules left out);
                the wells part reads 0 markers (r12: 516 NW.b1), 2,682 s
   lvs:         26 of 26, 2,484 s
   routing:     0 router violations, 0 opens, 0 shorts; top_layer open
                ('tool:' row: the 56 bond pads' TopMetal2 ports)
   power:       91.85 mW (peak window; pads 20.31 mW, macros 3.23 mW);
                BIST variant 84.49 mW
   ir:          0.300% VDD, 0.318% VSS; BIST 0.329% VDD, 0.328% VSS
   record:      not compared; 35 figures written to runs/signoff.csv

The verdict was **SIGNOFF FAIL**: 26 groups passed, electrical failed and
routing was open under its 'tool:' row. The record group was not
applicable, since the run wrote the record. runs/signoff.csv as r14 wrote
it is not committed: r14 is not a release, and the committed file stays
r12's.

fanout22718 is an sg13g2_buf_1 that the ECO's seventh round (repair_design)
put on a net that runs from x 1568 um, west of the trace SRAMs, to the
channels between T1 and T0 and between T3 and T2 (eight loads, four of
them antenna diodes of round 9). It is not in the database before round 7,
and its net was first routed in round 9, after the last slow repair, which
read it on its placement estimate.

Before and after: r12 against r14
---------------------------------

Written by ``python3 scripts/compare_runs.py --before r12 ... --after r14
...`` from each run's sign-off folders (build/signoff/ballina and
build/signoff/bist_power), current density reports (build/power) and
sign-off's DRC markers (build/signoff/ballina/drc). The every-deck
markers (``make drc-every``) are not in the table: that command has not
run on this GDS.

.. code-block:: text

   Setup and hold slack by mode and corner (sign-off, peak workload's run)
                                                  r12           r14       change
     setup func slow                        +0.240 ns     +0.112 ns       -0.129
     setup func typ                         +2.095 ns     +2.030 ns       -0.065
     setup func fast                        +2.953 ns     +2.952 ns       -0.001
     setup bist slow                        +0.240 ns     +0.112 ns       -0.129
     setup bist typ                         +2.095 ns     +2.030 ns       -0.065
     setup bist fast                        +2.953 ns     +2.952 ns       -0.001
     setup shift slow                       +1.553 ns     +0.314 ns       -1.239
     setup shift typ                        +4.247 ns     +3.449 ns       -0.799
     setup shift fast                       +5.786 ns     +5.267 ns       -0.518
     setup capture slow                     +1.553 ns     +0.314 ns       -1.239
     setup capture typ                      +4.247 ns     +3.449 ns       -0.799
     setup capture fast                     +5.786 ns     +5.267 ns       -0.518
     hold func slow                         +0.254 ns     +0.155 ns       -0.100
     hold func typ                          +0.154 ns     +0.152 ns       -0.002
     hold func fast                         +0.044 ns     +0.067 ns       +0.023
     hold bist slow                         +0.254 ns     +0.155 ns       -0.100
     hold bist typ                          +0.154 ns     +0.152 ns       -0.002
     hold bist fast                         +0.044 ns     +0.067 ns       +0.023
     hold shift slow                        +0.254 ns     +0.155 ns       -0.100
     hold shift typ                         +0.154 ns     +0.152 ns       -0.002
     hold shift fast                        +0.044 ns     +0.067 ns       +0.023
     hold capture slow                      +0.254 ns     +0.155 ns       -0.100
     hold capture typ                       +0.154 ns     +0.152 ns       -0.002
     hold capture fast                      +0.044 ns     +0.067 ns       +0.023

   Power, IR drop and current density
                                                  r12           r14       change
     power, peak workload (mW)                  91.97         91.85        -0.12
     power, BIST workload (mW)                  84.61         84.49        -0.12
     IR drop VDD, peak workload (%)             0.344         0.300       -0.044
     IR drop VSS, peak workload (%)             0.338         0.318       -0.020
     IR drop VDD, BIST workload (%)             0.353         0.329       -0.024
     IR drop VSS, BIST workload (%)             0.324         0.328       +0.004
     current density VDD, peak workload (%)          31.0          35.2         +4.2   worst layer Metal1 / Metal1
     current density VSS, peak workload (%)          45.8          28.3        -17.5   worst layer Metal1 / Metal1
     current density verdict, peak workload          PASS          PASS
     current density VDD, BIST workload (%)          39.9          35.2         -4.7   worst layer Metal1 / Metal1
     current density VSS, BIST workload (%)          35.1          28.1         -7.0   worst layer Metal1 / Metal1
     current density verdict, BIST workload          PASS          PASS

   Utilization and size
                                                  r12           r14       change
     utilization, sign-off's figure (%)         46.70         46.71        +0.01
     cell area (um2)                           948969        949425         +455
     placed cells                               52538         52659         +121
     wire length (um)                         3261713       3286084       +24371
     vias                                      372050        372026          -24

   DRC markers by deck part and rule: sign-off's drc group (main decks and density) (rules with a marker in either run)
                                                  r12           r14       change
     back (all rules)                             906           906           +0
       Pad.fR_M2                                  496           496           +0
       Pad.fR_M3                                   76            76           +0
       Pad.fR_M4                                   76            76           +0
       Pad.fR_M5                                   76            76           +0
       Pad.fR_TM1                                  76            76           +0
       Pad.fR_TM2                                 106           106           +0
     density (all rules)                            0             0           +0
     front (all rules)                              0             0           +0
     wells (all rules)                            516             0         -516
       NW.b1                                      516             0         -516

The utilization over the L from the floorplan check is 52.6% (949,425 um2
of cells and 950,103 um2 of macros over 3,613,891 um2; r12: 52.5%), 45 of
45 checks passed. Setup keeps less margin than r12 at func slow (+0.112 against
+0.240 ns; below) and in shift and capture at slow (+0.314 against +1.553
ns, a recovery path from rst_n); both pass. The worst current density fell
from 45.8% to 35.2% of the limit.

Where the setup margin went
---------------------------

r12's func slow slack was +0.240 ns; the ECO's last report on this layout
reads +0.11 ns in the clk group, to u_core.u_mbist_controller.fail[4]
(read on r14t's databases, the same as r14's through round 4 and expected
the same to the end). The path, at the slow corner:

.. code-block:: text

   u_core.u_mbist_controller.expect_2/Q   (1892, 1266)  0.932 ns, 159 fF
   _54310_      sg13g2_inv_1     (1391, 1187)  1.077 ns, 122 fF
   place18410   sg13g2_buf_8     (1386, 1274)  0.419 ns
   fanout22723  sg13g2_buf_1     (2002, 1334)  1.110 ns, 216 fF
   wire22724    sg13g2_buf_8     (2003, 1780)  0.637 ns
   ... five cells in the channel between T1 and T0 ...
   place16037   sg13g2_buf_1     (1805, 1788)  0.856 ns, 160 fF
   _54430_      sg13g2_a21oi_1   (1450, 1652)  0.416 ns
   fail[4]/D                                   slack +0.112 ns

On round 7's inputs the worst path to the same flop had +1.125 ns, and
place18410 drove nine loads spread over 1,128 by 552 um. Round 7's
repair_design, which buffers fanout, slew and capacitance, split that net:
fanout22723, an sg13g2_buf_1, and wire22724 appear in round 7's database
and in none before it, and the buf_1 drives wire22724 446 um away, 216 fF,
1.11 ns once routed in round 9. Round 7's setup repair saw that net only
on its placement estimate, and no slow round follows the route of round 9,
so nothing mended the stage. The margin is lost to a weak fanout buffer
on a long routed net after the last slow repair; this run does not fix
it (Open items).

The project's own checks
------------------------

Inside ``make signoff``, after sign-off, on r14's ECO variant:

.. code-block:: text

   current-density        PASS: 35.2% of the limit at worst (Metal1, VDD, both
                          workloads)
   current-density-fault  FAIL at four times the current, as it must
   power-report           build/power/power_integrity.rst (not committed from r14)
   check-floorplan        45 of 45, 52.6% over the L, T1 and T2 3.54 um apart
   scan-sim               PASS, 4 chains of 1781 to 1782 flops, 74 s
   xcheck-sim             PASS, no control output unknown after reset, 24 s
   bist-sim               PASS, March C- on 7 macros from SPI and from the
                          bist_start pad, 108 s
   scan-sim-fault         FAIL on a broken chain (1 of 4), as it must
   xcheck-sim-fault       FAIL on a flop without reset (29 errors), as it must
   bist-sim-fault         FAIL, u_cand[0] reported (4 errors)
   clock-report-fault     MISSED at a 10 ps skew target, as it must
   clock-report           MISSED: clk registers 1.984 to 2.791 ns at typical,
                          0.807 ns of skew against the plan's 0.8 ns

The clock report's late registers are the 262 flops of
u_core.u_sample_store.engine_i, all under the clock gate
u_engine_i_gate at 1759, 2242 um, above trace SRAM T0: the core tree's
clkbuf_2_3_1_core_clk at 1697, 1777 um, in the channel between T1 and T0,
drives clkbuf_leaf_20_core_clk at 1774, 2264 um, beyond T0, whose output
arrives 0.630 ns after its own at typical (1.601 to 2.231 ns), and the gated tree below the gate adds four
levels of sg13g2_buf_16 to 2.791 ns. The earliest registers
(u_core.u_sample_store.g_fill[9]) arrive at 1.984 ns. This run does not
fix it.

Trial r14t: the candidate's ECO on r13's base
---------------------------------------------

Trial r14t ran the ECO stage of commit 6566a84, then its report, GDS, seal
ring and fill (``make flow-eco`` and ``make flow-seal-fill``, 8 threads),
in a clone of that commit on r13's base databases, copied in: the flow
before the ECO stage does not change between 0d51907 and 6566a84. It
started with r14, 16:58:25 to 18:31:36 UTC (1:33:11). r14 repeats it: r14's
base 6_final.odb has the SHA-256 of r13's (7465649f6f39...), and r14's
database after the ECO's fourth round has that of r14t's (dffb92e37ec9...).

Slow corner, functional mode, unless named (the ECO's own reports):

.. code-block:: text

   round                           r14t                          r13c (5c80f5c)
   1  slow, before                 -0.87 ns, TNS -9.07           -0.87 ns
      slow stages mended           18, of 0.829 to 1.935 ns      (no mend)
      setup repair                 -0.508 -> +0.409 ns on its    took out 4 chains,
                                   estimates, 2 resized, no      44 buffers
                                   buffer
   4  slow, before                 +0.47 ns                      -0.12 ns
   5  fast: hold, route, antennas  antenna repair at 90%: 219,   222 diodes
                                   10 and 1 diodes; 0 nets over
                                   the kit's limits
   6  slow report after round 5    -0.25 ns, TNS -0.53           -0.67 ns, TNS -5.44
      the same, test modes         +0.32 ns                      +0.31 ns
   7  slow, setup repair           2 stages mended; -1.389 ->    -0.352 ns with chains,
                                   +0.403 ns on its estimates,   -0.409 ns without
                                   30 resized, no buffer
   9  fast: hold, route, antennas  26 diodes at the kit's        stopped while routing
                                   limits; hold +0.07 ns after
   10 slow report                  clk group +0.11 ns; worst     not reached
                                   -0.15 ns in group 'path
                                   delay' (below); hold +0.15 ns
      slow report, test modes      +0.31 ns, hold +0.15 ns       not reached

The worst figure of round 10, -0.15 ns, is not a path that sign-off
times. The flow's constraints (constraints/flow.sdc, joined to the
functional ones for the ECO) leave scan_en free, so that the flow repairs
the shift paths' hold, and time it from the clk edge; scan_en then
reaches the SCE pins of flops in the spi_sclk and adc_clk domains under
the functional set_max_delay of 8.333 ns between those clocks and clk.
The six worst are u_core.u_spi_target.shift_out[3] to [7] and shift_in[5]
(SCE). Sign-off's four modes hold scan_en constant (0 in func, bist and
capture, 1 in shift), so no mode times these paths. In r12 the same group
was the ECO's worst too (+0.04 ns), and sign-off's func slow slack was
then the clk group's +0.240 ns.

Probe p21 and its revert
------------------------

After round 5, A_ADDR[0] of trace SRAMs T0 and T1 held -0.005 ns of hold at
the slow corner (u_core.u_trace_unit.trace_addr[0] through place18677,
against the macro's 0.740 ns hold time there), and no round after round 5
repairs slow hold. Commit ebc25af let round 7 repair it; probe p21 ran that
round on r14t's inputs: 5 hold buffers, slow hold +0.158 ns, setup +0.403
ns on its estimates. r14t's own round 7 had meanwhile buffered
u_core.trace_addr[0] in repair_design, and its round 10 reads slow hold
+0.15 ns, so ebc25af was reverted (069a82d) to keep the candidate's flow
on main. That slow hold is repaired only before the first route stays a
weakness of the ECO (Open items).

The kit's stricter antenna deck
-------------------------------

The kit's antenna deck, made stricter as 'signoff help closing' describes
for ihp-sg13g2 (a driver that only a higher metal joins is not counted as
protection), rewritten at run time into a scratch folder outside the
repository as for r11's probe, ran on r14t's sealed and filled GDS, which
has the SHA-256 of r14's (below): 51:29 on two threads (nice 19, beside
r14), 3.5 GB. It is run outside make; sign-off does not run it.

.. code-block:: text

   20 markers on two gates, two shapes each, each a cumulative ratio repeated
   on every higher layer:
     Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 4, Ant.b_Metal5 4,
     Ant.b_TopMetal1 4, Ant.b_TopMetal2 4
   worst 213.6 from Metal4 up: gate at 2011.1, 1204.5 to 1207.1 um, inside
     trace macro u_core.u_trace3.u_macro, 40 um inside its upper edge
   second 201.6 from Metal2 up: gate at 2011.1, 1951.2 to 1953.7 um, inside
     trace macro u_core.u_trace0.u_macro, 39 um inside its lower edge
   none over 220

These are r13's two gates, at the same places and ratios: neither r13's
10% margin in round 9 nor r14's in round 5 repaired them. Release 1.0's three gates (two inside
u_cand[0], the command sender's clock gate) are not marked. Both gates lie
39 to 41 um inside their macros, at the x of the address pins at 2009.3 to
2012.7 um on the macros' pin edge:
A_ADDR[2], [4] and [5] and A_BIST_ADDR[2] to [5], each net shared by the
pair's two macros (T0 with T1, T2 with T3). Which pin leads to each gate
inside the macro was not traced, and the flow's antenna check, which reads
the macro's pins from its LEF, was not run on these nets alone.

Release run and views
---------------------

Neither was made on r14: its sign-off failed, so r14 is not a release
candidate any more. ``make drc-every`` was not run on its GDS either.

Trials r14e and r14f: a last slow round that only mends
-------------------------------------------------------

Commit 4ce24e4 adds round 10, a slow round on the routed extraction of
round 9 that buffers pins over or within 15% of their capacitance and slew
limits (mend_slew) and stages slower than 0.8 ns on paths within the
setup margin (mend_slow_stages), beside their drivers, and routes what it
changed; the reports become round 11. It changes nothing before round 10,
so each trial ran rounds 10 and 11, the ECO's report and GDS, the seal
ring and the fill, with the commands that ``make -n flow-eco`` prints, in a
clone of the commit on a copy of r14's databases after round 9, and was
judged by ``signoff run signoff/ballina.toml --only
electrical,slack,antenna,clocks`` (8 jobs).

.. code-block:: text

   trial  commit   round 10 mended                    sign-off
   r14e   4ce24e4  3 capacitance pins; 6 stages:      electrical 37 of 37; slack 74 of 78:
                   _54310_, fanout22723, place16037   scan_in[2] to u_core.u_host_bridge.
                   and three sg13g2_dlygate4sd3_1     infeasible_count[12] (SCD) -0.035 ns of
                   (hold22800, hold21707, hold21130)  hold at fast, every mode; antenna and
                                                      clocks pass
   r14f   d998e3e  3 capacitance pins; 3 stages       electrical 37 of 37; slack 78 of 78;
                   (delay cells left alone)           antenna and clocks pass

   r14f, sign-off:  setup +0.237 ns func slow (scan_in[2] to infeasible_count[12]
                    SCD), +2.031 typ, +2.953 fast; shift slow +0.314 (recovery)
                    hold +0.157 ns slow, +0.154 typ, +0.066 fast (every mode)
                    clock-pin slew at typical 93.9 ps
   r14f, ECO's last slow report: clk group +0.24 ns; group 'path delay' -0.15 ns
                    (scan_en to SCE, which sign-off does not time)
   r14f, clock report at typical: MISSED, clk registers 1.984 to 2.792 ns,
                    skew 0.808 ns against 0.8
   r14f GDS: SHA-256 767f4e82f4017a9d851ea6778006c16247e3e80ed4623264a48349cb6cd0de4c
   r14f, sign-off's drc group (--only drc, 4 jobs): PASS, 3 of 3 items, 2,517 s;
                    906 Pad.fR inside the bond pads' black boxes not counted;
                    front 0, wells 0, density 0

On r14e's path the three delay cells stood after the scan_in[2] pad, each
followed by its new sg13g2_buf_16 (stage_mend22865 to stage_mend22867);
sign-off's fast extraction read the path at 1.461 ns against a required
1.496 ns. d998e3e keeps delay cells out of the last round's stage mend,
since no hold round follows it.

r14f's sign-off groups other than these five and a fresh-clone run of
d998e3e have not been run.

Follow-up
---------

- A fresh-clone ``make signoff`` of the next candidate, with
  ``make drc-every`` on its GDS, the release run and the views.
- The clk skew at typical, 0.807 ns in r14 and 0.808 ns in r14f, needs a
  fix in the tree under the engine_i clock gate or in its parent's branch
  across T0; the ECO does not touch the clock tree.
