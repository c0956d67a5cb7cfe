r07: the 52% outline, repair after global routing, and hold left to the ECO stage
==================================================================================

This record covers the closure session's runs. r07h is a rebuild from
synthesis of the frozen RTL (commit 8258cae) with the flow files of
commit 1feab43, on 8 threads, with ``BALLINA_TREE_SETUP_ONLY=1`` (the
tree stage repairs setup alone; flow/config.mk now sets it), sealed and
filled with commit c837f3c's tiled fill. r07, the same flow with hold repaired at
the tree stage, was stopped there (below). Sign-off figures of r07h are in
the section of that name.

Outline
-------

The core is 2,019 um (``CORE_SIZE``), derived from r05's routed cell area
for 52% of the L (the plan's floorplan section). ``flow/outline.tcl``
gives a 2,779 um die (7.72e6 um2, inside the die_area_um2 goal of 7.65e6
to 7.80e6), a 97.2 um pad pitch, a core of 2,018.40 by 2,014.74 um on the
cell grid and a 672.80 um notch. The macros stand at:

.. code-block:: text

   u_core.u_trace3.u_macro  MX  1613.76 1054.62     u_core.u_model0.u_macro  MX   940.80  451.92
   u_core.u_trace2.u_macro  R0  1613.76 1386.00     u_core.u_model1.u_macro  R0   940.80  783.30
   u_core.u_trace1.u_macro  MX  1613.76 1579.20     u_core.u_cand[0].u_macro R0   777.12 2277.66
   u_core.u_trace0.u_macro  R0  1613.76 1910.58
   placement blockage under the model pair: 900.80 to 1725.60 by 381.78 to 451.92 um

The floorplan check passes r07's placed design, 45 of 45, at 48.6% of the
L before the tree (805,666 um2 of cells, 47,311 cells).

Why the flow's repair after global routing stopped
--------------------------------------------------

A trial on r06's tree (``build/grt_exp``: r06's ``4_cts.odb``, the stage
run with the repair switched on) read the global router's congestion
reports. Of the overflowing gcells after 5, 10 and 15 rip-up iterations
(6,216, 459 and 81), all but a few lay inside a 512x64 macro, with zero
vertical capacity: nets routed straight across a macro. The SRAM's LEF
obstructs Metal2 to Metal4 over the macro and its supply pins run up
Metal4, while Metal5 is horizontal, so no vertical layer crosses a macro.
The 81 left after 15 iterations were three clock nets, from a leaf buffer
placed at 387 um in the 70 um strip under model macro M0 up to registers
above it at 648 um. The first pass of repair then routed incrementally
without overflow; the trial was stopped in hold repair (4,684 endpoints,
-1.43 ns with both corners loaded, 20 iterations in 7 minutes, mostly scan
enable and scan data pins).

The fix, at the cause: a placement blockage over the strip under the model
pair, which keeps cells, and so crossing nets, out of it; and repair after
global routing switched on again for slew, capacitance and setup (0.1 ns
margin), with hold left to the ECO stage (``flow/global_route.tcl``). In
r07h the first global route needed 21 rip-up iterations; after 5 the
overflow stood at the trace pairs and M1 (chip-level nets such as
``core_bist_start`` and the gated scan outputs), after 15 at two gcells
away from the macros. The repair then ran, and both incremental routes
ended without overflow:

.. code-block:: text

   repair_design -cap_margin 15 -slew_margin 15: 112 slew, 57 capacitance violations;
                 160 buffers in 163 nets, 5 resized (900 s)
   repair_timing -setup -setup_margin 0.1: 85 endpoints, WNS at global route +0.094 ns
                 after 4 buffers, 31 resized, 5 pin swaps
   antennas: 184, then 100 after 91 jumpers; 234 diodes; 5, then 2; 2 diodes; 0
   step 5_1_grt: 24:47

The tree stage
--------------

r07's tree stage, with hold repair as in r06, found 8,097 hold endpoints
with both corners loaded (WNS -2.784 ns, TNS -4,166 ns, worst
``u_core.u_model0.rdata[3]`` at its scan data pin) and ran at about 90
iterations a minute; r06's had ended after 7,670 iterations and 111
buffers at -0.723 ns. It was stopped after some 1,800 iterations. r07h
repairs setup alone at the tree stage, and the ECO stage's rounds, which
load one corner at a time on the routed layout's extraction, repair hold.
With the tree's hold repair the flow chased misses that a two-corner
session shows and sign-off does not ('signoff help closing', ihp-sg13g2).

The moved gates: the divider's clock pin sat 874 um from its net's driver
(``wire20769``, the ``clk`` pad's repair buffer) and the lane gate's 537 um
from ``clkbuf_1_0_1_core_clk``; each now has a buffer of its own beside it
(FLW-0968).

Run time
--------

``make signoff`` from a clean checkout runs the flow, the ECO stage, the
seal ring and fill, sign-off, its BIST power variant and the project's own
scripts. Wall times of r07h's steps, on 8 threads beside other runs:

.. code-block:: text

   synthesis                       1:31     detailed route (5_2_route)   34:39
   floorplan                       1:10     finish (fill cells, report)   9:20
   placement (global to detailed) 14:55     ECO stage, five rounds      about 45 (22:50 to 23:59)
   tree (setup repair only)        3:49     final report and GDS        about 10
   global route and repair        24:48     seal ring and tiled fill    about 12

The flow and ECO stage take about 2.6 hours. Of r05's full sign-off run
(5.7 hours), the drc group took 20,493 s: the kit's extra rules run on one
core each in flat mode, and their first part (every rule but the latch-up,
metal and via groups) ran 19,361 s alone; the other groups, in parallel on
8 jobs, ended within the first 1.6 hours. Run r05_eco2, every group but
drc, took 54 minutes. The remedies:

- the main configuration leaves the extra rules out, as a release of over
  10,000 cells does, and ``make drc-every`` runs them on their own;
- sign-off runs with ``-j 12`` in ``make signoff`` (``SIGNOFF_JOBS``);
- the project's tiled fill draws 475,518 fill shapes where the kit's filler
  drew 734,537 on r06, in arrays of fill units; the density deck's time
  (about 2,100 s) is set by the design's own shapes and barely moves.

Run r07h itself, every group on 12 jobs without the extra rules, took 68
minutes (00:27 to 01:35), the drc group 4,106 s and LVS 3,828 s of it; its
BIST power variant about 30 minutes beside it. The flow, the ECO stage,
the fill and sign-off together come to about 4 hours; no ``make signoff``
from a clean checkout has been timed yet.

The flow's own final database (r07h_base)
-----------------------------------------

``signoff run signoff/ballina.toml -D work=flow_r07h -D variant=base --only
timing`` (commit 68765a6 for the flow; sign-off at commit 4829fe9):

.. code-block:: text

   setup  func and bist slow  -1.597 ns, 22 of 15,339 endpoints, 4.5 ns in all
          (u_core.u_model_setup.target_module[1] to u_core.u_lane[0].thr_bank[0][25])
   hold   func slow -2.623 ns (339 endpoints), typical -1.796, fast -1.320:
          scan_in[0] to u_core.u_model0.rdata[3] at its scan data pin; hold is left
          to the ECO stage in r07h
   output hold  -0.176 / -0.292 / -0.323 ns at slow / typical / fast (cmd_data)
   electrical  slew 116 / 9 / 3 pins at slow / typical / fast (worst the scan_out pads'
          c2p at 4.1 ns slow, u_core.u_trace1.u_macro/A_DIN[43] 1.095 ns typical);
          capacitance 74 / 39 / 17 (worst _74986_/X 482 fF at slow)
   clocks  pass, the divider's clock pin included (392 ps in r05_eco2)

r05's flow database read -3.827 ns over 112 endpoints (100.2 ns in all),
and 316 slew and 108 capacitance misses at slow. The repair after global
routing closed setup to +0.094 ns on the global route's parasitics, but the
routed extraction reads 1.7 ns worse on the same path: it runs through
``sg13g2_buf_1`` placement buffers with 155 to 183 fF of load and a
``nand2_1`` with 303 fF and 2.8 ns of slew, long nets from the model setup
to the lane that the estimates draw far shorter than routing makes them.
The target, within 0.3 ns of zero, is not met.

ECO stage on r07h
-----------------

.. code-block:: text

   round   corner, mode   before                          repair
   1       slow, func     setup -1.60, hold -2.62         repair_design 14 buffers, 9 resized; setup 5 buffers,
                                                          11 resized (+0.411 ns); 49 hold buffers, 10 delay cells;
                                                          left: output hold -0.176 ns (cmd_data[0])
   1t      slow, shift    setup -0.96, hold -1.85         3 resized; 28 hold buffers (+0.102 ns)
   2t      fast, shift    hold -0.08, 1,011 endpoints     32 hold buffers (+0.100 ns)
   1f      slow, func     setup +0.45, hold +0.06         nothing to repair (92 nets seen, none changed)
   2       fast, func     hold -0.25, 45 endpoints        2 hold buffers, 7 delay cells; left -0.251 ns at
                                                          cmd_data[4]; 2,507 nets routed
   detailed route: 4,455 violations after the first pass, then 1,513, 1,443, 19, 1, 1, 0;
   antennas 37, one route later 1, then 0 (three detailed routes, 23:16 to 23:56)
   after, slow, func:   setup -0.92 ns, TNS -12.67; 103 slew, 72 capacitance misses
   after, slow, shift:  setup +0.42, hold +0.02
   after, fast, func:   hold -0.24 ns; 8 slew, 8 capacitance misses

Round 1f found the slow corner clean before routing (+0.45 ns), and the
routed result reads -0.92 ns: the 2,507 rerouted nets came out longer than
their estimates, as in the flow itself.

Sign-off of r07h's ECO variant (run r07h)
-----------------------------------------

``signoff run signoff/ballina.toml -D work=flow_r07h --record -j 12`` at
commit 90ec5ca, the kit's extra DRC rules left out (``[decks]``):

.. code-block:: text

   setup        func and bist slow -0.555 ns, 8 endpoints, 2.919 ns in all
                (u_core.u_lane[0].tag_pipe[13] to excess_s10[68]); typical, fast pass
   hold         func and bist: fast -0.238 ns, typical -0.162 ns (scan_in[3] to
                u_core.u_sample_store.g_fill[10].v1_word[12], scan data pin); slow passes
                shift and capture: fast -0.238 ns (8 endpoints), typical -0.162 ns
   output hold  -0.019 ns at fast (cmd_data[1], 2 of 16); slow and typical pass
   recovery     passes in every mode
   electrical   slew 81 / 10 / 2 pins at slow / typical / fast, capacitance 53 / 30 / 6
   clocks       pass (the row for the divider's clock pin is removed)
   routing      rules and shorts pass, 0 router violations; top_layer: the 56 pad ports
   power 69.1 mW (sum of power/instances.tsv), IR 0.30% (3.63 mV VDD, 3.57 mV VSS)
   mutants      27 of 30, 18 of 20 in control logic; coverage, gatesim (22 of 22),
                bench, crossings, equivalence, macros, grid, antenna pass

The project's own scripts on the same database: the floorplan check
passes 45 of 45 at 52.0% of the L once the scan-out trace follows the
ECO's buffer after ``scan_out_gate_2``; the clock report meets every target
at typical (runs/r07h_clock_typ.txt); current density peaks at 36.6% of the
limit on a Metal1 rail at 1.25 times the peak workload
(runs/r07h_current_density.txt).
   bist workload (run r07h_bist, --only power,ir): 83.7 mW, IR 0.35% VDD, 0.32% VSS

DRC of r07h (main decks; extra rules left out) and of r06 (every deck)
---------------------------------------------------------------------

.. code-block:: text

   r07h  front-end 0 (767 s); back-end 910 markers (953 s): 906 Pad.fR, not counted,
         TV1.b 3 and M5.b 1 at x 773 um, y 2,312 to 2,352 um; wells 517 NW.b1 (1,166 s)
   r06   front-end 0; back-end 906 Pad.fR only; wells 517 NW.b1; density 47;
         extra rule parts 1 to 5: 0 (1,233, 1,458, 1,367, 15,809 and 1,023 s); part 0
         still running when this record was written

The 517 NW.b1 markers are the same in r06 and r07h: 258 PWell strips 1.66
um wide inside trace SRAM T1 (y 1,579.2 to 1,725.1 um) and 258 inside T2
(1,431.44 to 1,577.34 um), within 146 um of the macros' shared seam. r05,
with the 0.18 um seam, had 960. Opening the seam to 1.8 um cleared the
Metal4 items and 443 of the NW.b1 items, but not these. The deck flags a
PWell strip narrower than 1.8 um between NWells on different nets, so the
NWell columns beside the seam must extract on different nets in these two
macros alone; the cause (their supply pins' joins to the Metal5 macro
grid next to the seam, or a PWell block reaching across it) is not yet
found. The back-end items lie where the candidate table's macro-grid
straps pass its left edge by 4.46 um (pdngen's grid over the boundary),
next to the DRC fill shapes that pdngen put there.

LVS passes every item, 26 of 26 (3,828 s). The density deck passes with
the tiled fill (2,542 s). Sign-off counts five DRC items: the one NW.b1
marker outside the macros, at (985.44, 2276.69) um between the candidate
table's bottom edge and the cell row under it, and the back-end four. It
reads the 516 NW.b1 markers inside T1 and T2 as inside the kit's black
boxes and does not count them, nor the Pad.fR markers. The run's verdict,
SIGNOFF FAIL, came from the rows it read at its start: the clocks row
matched nothing and no row covered output hold. Both are corrected in
signoff/pending since. runs/signoff.csv is written by the run's
``--record``; the goal on die_area_um2 (7.72e6 um2) passes.
