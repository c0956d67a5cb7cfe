r18: release 1.2 (make signoff from a clean checkout of 9c448f7)
================================================================

Run r18 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh
clone of commit 9c448f7 with an empty build folder and an empty HOME,
from 16:22:09 to 19:46:54 UTC on 2026-12-27 (3:24:45), make's exit status
0. Release 1.2 is a new run from the RTL freeze 1475119, not an ECO on a
frozen database; 9c448f7 adds to trial r16u's flow only the metal patch
after ECO round 10h (design review R39).

- Verdict: **SIGNOFF OPEN**, 27 groups passed, none failed; routing is
  open on its 'tool:' row alone (top_layer, the 56 bond-pad ports, tried
  again at signoff 1.6d). The design is not signed off: only SIGNOFF PASS
  is.
- Not applicable: lock (the clone is outside the project's own folder),
  frozen, rebuilt, levels, faults, and record (the run wrote
  runs/signoff.csv, which is committed from this run).

Runs
----

- r18: the run above. Its flow's final database (base 6_final.odb,
  SHA-256 0e0e484011ba...) is trial r16u's; its metal patch reads
  ``_26968_ Metal2 [795.255, 1136.795, 795.465, 1137.33]: added; it
  overlaps 7 of the net's shapes, and no other net comes within 0.21 um``;
  its final GDS (build/flow/results/ihp-sg13g2/ballina/eco/ballina_final.gds)
  has SHA-256
  6686abd1b2561b40e94f5f800628aa6d2478505cf08251486016956cedada9bc, the
  same as probe p43's.
- Probe p44: ``make drc-every``'s command on p43's GDS, which is r18's
  byte for byte (runs/r18_drc_every.txt).
- Probe p45: the kit's stricter antenna deck on the same GDS
  (runs/p45_antenna_strict.txt).
- Probes p42 and p43 (runs/p42_metal_patch.txt) and the stopped run r17
  came before r18 (runs table).

Wall time of r18
----------------

.. code-block:: text

   flow to its own final database (synthesis to finish)   16:22:09  17:23:55  1:01:46
   ECO stage (rounds 1 to 11 with 10h and 10p), report, GDS           18:47:26  1:23:31
   seal ring and tiled fill                                           18:54:13  0:06:47
   sign-off (full run and BIST power run) and own scripts             19:46:54  0:52:41

Sign-off groups
---------------

.. code-block:: text

   PASS  design       14 of 14      PASS  electrical   37 of 37
   PASS  size          2 of 2       PASS  slack        78 of 78
   PASS  structure     7 of 7       PASS  coverage      3 of 3
   PASS  equiv         6 of 6       PASS  corners      18 of 18
   PASS  crossings    17 of 17      PASS  macros       11 of 11
   PASS  bench        17 of 17      PASS  constrained  33 of 33
   PASS  antenna       1 of 1       PASS  clocks       38 of 38
   PASS  power         5 of 5       PASS  exceptions    3 of 3
   PASS  placement     3 of 3       PASS  sdc          44 of 44
   PASS  grid         11 of 11      PASS  ir            2 of 2
   PASS  parasitics    3 of 3       OPEN  routing       5 of 6 (top_layer, 'tool:' row)
   PASS  rtl           6 of 6       PASS  drc           3 of 3
   PASS  gatesim      24 of 24      PASS  lvs          26 of 26
   PASS  mutants       2 of 2       PASS  goals         3 of 3

drc: 0 markers counted, 591 KLayout rules and density, the kit's extra
rules left out (decks.extra_rules false over 10,000 cells); not counted,
906 Pad.fR markers inside the bond pads' black boxes. Trial r16u's M2.b
marker at (795.36, 1137.11) is gone.

Figures
-------

From sign-off's report (build/signoff/ballina/report.json) and the BIST
power run (build/signoff/bist_power):

.. code-block:: text

   Setup and hold slack by mode and corner        r12 (release 1.0)   r18
     setup func and bist slow                     +0.240 ns           +0.447 ns
     setup func and bist typ                      +2.095 ns           +2.200 ns
     setup func and bist fast                     +2.953 ns           +2.925 ns
     setup shift and capture slow                 +1.553 ns           +0.911 ns
     setup shift and capture typ                  +4.247 ns           +3.729 ns
     setup shift and capture fast                 +5.786 ns           +5.372 ns
     hold, every mode, slow                       +0.254 ns           +0.278 ns
     hold, every mode, typ                        +0.154 ns           +0.169 ns
     hold func and bist fast                      +0.044 ns           +0.098 ns
     hold shift and capture fast                  +0.044 ns           +0.094 ns
   Timed endpoints                                80,240              87,754
   Excepted endpoints                             20,396              20,400
   Power, peak workload (typical)                 91.97 mW            88.26 mW
   IR drop at that power, VDD and VSS             0.344%, 0.338%      0.300%, 0.317%
   Power, BIST workload                           84.61 mW            84.92 mW
   IR drop at that power, VDD and VSS             0.353%, 0.324%      0.311%, 0.346%
   Current density at 1.25 times, worst           45.8%               31.3% (peak), 35.1% (BIST)
   Cell area                                      948,969 um2         946,324 um2
   Utilization over the L (floorplan check)       52.5%               52.5%
   Placed cells                                   52,538              52,809
   Wire length                                    3.262 m             3.398 m
   Update latency (bench, workload run)           816 cycles          816 cycles
   Mutants (all, control)                         27/30, 18/20        27/30, 18/20
   Lines and branches covered                     passes              99.84%, 99.45%

Setup at shift and capture slow is 0.642 ns lower than release 1.0's; the
shift mode now times scan_en as a tester input (R37), and it passes. r12's figures are its record's (record r12)
and the committed runs/signoff.csv of release 1.0.

Project scripts
---------------

Run by the ``signoff`` target after the sign-off command, in this order,
each ending without error:

- current density on both workloads, PASS, and its fault run (four times
  the current) failing as it must, 128 segments above 70% of their limit;
- the power integrity page (doc/power_integrity.rst, regenerated from this
  run with POWER_RUN=r18);
- the floorplan check on the ECO's final database, 45 checks, 0 failed
  (utilization 52.5% over the L, target 52% within 1 point, 52,809 cells of
  946,324 um2);
- the metal patch's refusals, seven bad patches refused
  (``make metal-patch-fault``);
- scan shift simulation, PASS through 4 chains of 1,789 flops (44 s);
  four-state reset simulation, PASS (15 s); gate-level BIST simulation from
  SPI and from the pad, PASS; and the three fault runs, each failing as it
  must (SCAN FAIL 1 of 4 chains, XCHECK FAIL 29 errors, BIST FAIL 4
  errors);
- the clock report's fault run (a 10 ps skew target) failing as it must;
- the clock report at typical: every clock meets its target, clk insertion
  2.362 ns (at most 3.0), skew 0.595 ns (at most 0.8); adc_clk 1.505 and
  0.439 ns; spi_sclk 1.125 and 0.017 ns; cmd_div 2.457 and 0.289 ns.

After the run, ``make views`` wrote the hand-off views in r18's clone
(build/views, with a MANIFEST.txt that names 9c448f7), and ``make
power-report POWER_DOC=doc/power_integrity.rst POWER_RUN=r18`` the
committed power page. The release run (``signoff run
signoff/ballina.toml --release``) was not run on r18: a release admits no
open row, and the routing row is open.

Every deck and the stricter antenna deck
----------------------------------------

- ``make drc-every``'s command on the same GDS (probe p44, 3:12:29 on 4
  jobs beside r18): drc PASS; front end 0, back end 906 Pad.fR not
  counted, wells 0, density 0, extra parts 0 to 5 0 each
  (runs/r18_drc_every.txt).
- The kit's stricter antenna deck (probe p45, 39:05): 20 markers on two
  macro input gates, u_cand[0] at 219.5 and u_trace3 at 208.9 against 200,
  none over 220 (runs/p45_antenna_strict.txt).

Commits after 9c448f7
---------------------

The commits after 9c448f7 change documents, records, the bench and the
model's cases, and the reason text of the routing row in signoff/pending
(it now cites r18): no file that the flow or sign-off's layout checks read
(rtl, constraints, flow, design.json, scripts, the signoff configurations). The bench and
mutants of the last of them ran in the local run of ``.ci/run`` on
f4f28db: the bench passed 17 of 17 items, mutants 27 of 30 (18 of 20 in
control logic), lines 99.84% and branches 99.45%.
