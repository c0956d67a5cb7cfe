r08: make signoff from a clean checkout, rows clear of the macros, and the ECO stage's second pass
==================================================================================================

r08 is one ``make signoff`` in a fresh clone of the repository, with an
empty build folder, on 8 threads (``THREADS`` 8, sign-off on 12 jobs and
its BIST power variant beside it on 3). The clone was made at commit
f1b83e4 and fast-forwarded to commit 1acafe5 while its detailed route
ran, before its ECO stage began. The two commits hold the same RTL
(frozen at 8258cae), constraints, flow/config.mk and flow hooks for every
stage up to the flow's own final database; 1acafe5 changes only the ECO
stage (flow/eco.tcl, the flow-eco target), the views and power-report
targets and a new script. The top-level make had read f1b83e4's Makefile,
so its ``signoff`` target did not run ``make power-report``; that target
was run by hand afterwards (below). A clean checkout of 1acafe5 or later
runs the same stages.

Changes since r07h
------------------

- Rows stop 4 um from every macro edge (``flow/rows.tcl``). r07h's 2 um
  halo left a row 2.1 um under the candidate table, where an antenna
  cell's NWell came within 1.8 um of the macro's (NW.b1), and let the
  rail vias of the rows beside the table sit under the TopMetal1 strap
  that straddles its left edge, between the macro grid's Metal5 straps
  and their TopVia1 arrays (TV1.b 3, M5.b 1). A trial floorplan of r07h's
  netlist had no rail via under that strap beside the table and no row
  within 4.38 um of a macro's top or bottom edge.
- The ECO stage makes a second pass (rounds 6 and 7 of the plan's timing
  ECO section) on the extraction of the first pass's routed layout, and
  buffers the drivers of slew and capacitance misses that
  ``repair_design`` leaves. The first pass's routing round leaves antennas
  to the second's.
- The BIST power variant runs beside the full sign-off run.

Flow, wall time of each step
----------------------------

.. code-block:: text

   synthesis               1:23      tree                     4:45
   floorplan               1:13      global route and repair 30:44  (repair_design 20:52)
   placement              14:23      detailed route          43:33
   finish (fill, report)   9:55      ECO stage, 9 rounds     74:00  (routing rounds 18 and 44)
   ECO report and GDS      ~8        seal ring and fill      ~11

The global route ended without overflow (0 on every layer). The flow's
repair after global routing inserted 263 buffers for 194 slew misses and
reached +0.093 ns of setup on the global route's parasitics. The detailed
route ended with 0 violations after the flow's antenna repair.

ECO stage
---------

The ECO's own reports, on its own extraction scaled to the corner (not
sign-off figures):

.. code-block:: text

   round                            setup (slow)   hold           nets changed
   1  slow, func (before)           -1.89 ns       -2.91 ns slow  684 (72 slew buffers, 218 hold buffers)
   4  slow, func, setup only        +0.19 ns                      7
   5  fast, func, route             hold -0.32 to -0.23 ns fast   3,229 routed
   6  slow report after 5           -1.46 ns       +0.20 ns slow
   7  slow, func, second pass       -1.46 to +0.28 ns estimated   33
   8  fast, func, route             hold -0.23 to 0.00 ns fast    97 routed; 125 + 2 diodes
   9  slow report after 8           +0.07 ns (clk group +0.26)  +0.24 ns slow

Round 6 read -1.46 ns at lane 0's excess register, through an
``sg13g2_a22oi_1`` and an ``sg13g2_xnor2_1`` driving 125 and 171 fF of
routed wire. The second pass's repair resized six cells and inserted three
buffers there, and the route after it kept the gain.

Sign-off (run r08, inside ``make signoff``, 12 jobs; BIST variant beside it on 3)
-------------------------------------------------------------------------------

.. code-block:: text

   mode     corner   setup WNS    hold WNS
   func     slow     +0.261 ns    +0.244 ns
   func     typ      +2.391 ns    +0.161 ns
   func     fast     +3.078 ns    +0.043 ns
   bist     (as func)
   shift    slow     +1.556 ns    +0.244 ns
   shift    typ      +4.247 ns    -0.010 ns   1 endpoint
   shift    fast     +5.784 ns    -0.159 ns   7 endpoints, 0.676 ns in all
   capture  (as shift)

   output hold, recovery and removal: pass in every mode and corner
   electrical: no slew or fanout miss; capacitance 1 pin at slow (fanout21119/X,
               332.1 fF against 300) and typical (301.1 fF)
   clocks:     clock-pin slew at typical 177.4 ps against 150, 2 of 7,128 pins
               (u_core.u_sample_store.g_fill[6].v2_word[14]); skew and port skew pass
   drc:        0 items (front 0; back 906 Pad.fR, not counted; wells 516 NW.b1
               inside T1 and T2, not counted; density passes), 3,730 s
   lvs:        26 of 26, 3,165 s
   routing:    0 router violations; top_layer open (pending row)
   power:      73.6 mW (peak window); BIST variant 84.6 mW
   ir:         0.34% VDD, 0.33% VSS; BIST 0.35% and 0.32%
   antenna, grid, macros, placement, crossings, equiv, gatesim, bench,
   coverage (99.8% lines, 99.4% branches), mutants (27 of 30): pass

The run's verdict was SIGNOFF FAIL: 23 groups passed; drc, slack,
clocks and record failed; routing and electrical were open. drc failed
only because its pending row had nothing under it any more, and slack's
setup and output-hold rows likewise; record failed because
runs/signoff.csv held r07h's figures. signoff/pending was corrected after
the run. Run r08_record (``signoff run signoff/ballina.toml -D
work=flow_r08 --record -j 12``, on the same layout, with the corrected
rows) wrote runs/signoff.csv; its verdict was SIGNOFF OPEN: 25 groups passed,
and routing, slack, clocks and electrical are open only under those
rows (drc 3,091 s, lvs 2,652 s, while CI ran beside it). The release run
(``--release``), which sign-off will not combine with ``--record``, was
not made.

The hold misses are the adc_data inputs to the ADC receiver's input flops
in the test modes, where the ADC clock is clk through the ADC clock mux:
1.85 ns of clock latency at fast against 0.13 ns at the pad input, bridged
by five delay cells that the ECO's first-pass shift-mode round put there.
The second pass repairs hold in the functional mode only. The capacitance
pin drives a net that an ECO round made, to which the last routing round's
antenna repair added 13 diodes after the last capacitance repair. The clock
leaf is an ``sg13g2_buf_16`` in the channel between trace SRAMs T0 and T1
driving four flops, two of them beside the channel's mouth; the ECO stage
leaves clock nets alone, and r07h passed every clock pin.

The project's own checks
------------------------

``make signoff`` went on after sign-off with the current density check on
both workloads (PASS: 46.1% of the limit at worst on the peak workload,
Metal1, VSS; 40.3% on the BIST workload; runs/r08_current_density.txt) and
its fault target (FAIL at four times the current, as it must), and then
stopped at the floorplan check: chain 0 to 3 "not gated by test_mode",
because the ECO's slew mend had put a buffer after the test_mode pad's
core pin, and the check compared the scan-out gates' A pins with the pad's
own net. The check now follows single buffers back from the gate (commit
d8ed0dd), and passes r08's routed database, 45 of 45, at 52.5% of the L;
its fault target still fails the damaged copy. The remaining steps of
``make signoff`` were then run by hand from the work tree on r08's
database and sign-off folders, each with its make target:

.. code-block:: text

   check-floorplan        45 of 45, 52.5% over the L            (about 1.5 min)
   scan-sim               PASS                                    1:08
   xcheck-sim             PASS                                    0:25
   bist-sim               PASS, March C- on 7 macros from SPI
                          and from the bist_start pad             2:00
   scan-sim-fault         FAIL on a broken chain, as it must      1:24
   xcheck-sim-fault       FAIL on a flop without reset            0:29
   bist-sim-fault         FAIL, u_cand[0] reported                1:47
   clock-report-fault     MISSED at a 10 ps skew target           0:39
   clock-report           every target met at typical             1:50
                          (clk registers 2.020 to 2.651 ns, 0.631 ns skew)
   power-report           doc/power_integrity.rst
   views                  30 files and MANIFEST.txt, in a folder of its own (VIEWS)

The BIST log is runs/r08_bist_sim.txt and the clock report
runs/r08_clock_typ.txt. No BIST run with the final SDF was made: the
simulation runs on Verilator, which takes no SDF.

Wall time
---------

``make signoff`` ran 4:23:53 until the floorplan check stopped it (GNU
time, 15 cores); the steps after it took about 11 minutes by hand, so a
run to the end takes about 4 h 35 min, within the 5 hours. Of that, the
flow to its final database took 1:46, the ECO stage 1:14, its report, GDS,
seal ring and fill about 0:19, and sign-off 65 minutes, with the BIST
power variant (19 minutes) beside it. Detailed routing is the largest part:
43:33 in the flow and 18 and 44 minutes in the ECO's two routing rounds,
whose second route ran three times (two antenna repairs, each a full
detailed route of about 15 minutes); the flow's repair_design on the global
route's parasitics took 20:52 for 263 buffers.
