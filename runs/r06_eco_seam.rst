r06: the ECO stage routed, and the trace SRAM seam opened
==========================================================

This record covers two runs of the session after r05's release candidate:
the ECO stage of commit e4f394e on r05's final database, and r06, a
rebuild from synthesis with the flow files of commits 4e4bdd6 (trace SRAM
seam) and e4f394e (ECO stage) on 8 threads. Neither has a sign-off run of
its own in this record; the figures below are the ECO stage's reports,
made on the flow's extraction with sign-off's corner scaling (1.12 of
coupling and ground capacitance at slow, 0.88 at fast).

r05's full sign-off run
-----------------------

``signoff run signoff/ballina.toml -D variant=base -j 8`` at commit 4d630b5
on r05's GDS ran every check, and every DRC deck finished, in 5.7 hours.
Its timing, electrical, IR and LVS results equal those of record r05. The
DRC, 1,143 items in all:

.. code-block:: text

   OPEN  drc          3 of 13 items passed, 20493 s
   fail rule/NW.b1:   960   (seam between trace SRAMs T1 and T2, y = 1,566 um)
   fail rule/M4.b:    136   (the same seam)
   fail rule/AFil.g 1, AFil.g2 7, GFil.g 1    (no Activ or GatPoly fill)
   fail rule/M1Fil.h 2, M2Fil.h 10, M3Fil.h 9, M4Fil.h 7, M5Fil.h 10
   note: not counted: 906 markers inside black boxes, where a bond pad meets
         its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

The front-end deck and the four extra decks found nothing. The run ended
``SIGNOFF FAIL``: besides the open items, its ``record`` check asks for a
row in runs/signoff.csv, written by a run with ``--record``.

The seam: the macro placement snapped T1 up to the 0.42 um track grid, 0.18
um above T2 (191.34 um tall, not a multiple of 0.42). Both macros' Metal4
supply pins (VSS!, VDDARRAY!, VDD!) and NWell run out to that edge, so
each pin faced its mirror copy 0.18 um away (M4.b: 0.21 um), and the
NWells 0.18 um apart (NW.b1: 1.8 um). Butted exactly, Metal2 would be
0.05 um apart. macro_placement.tcl now leaves 1.8 um (T1 at 1,567.86 um),
and the floorplan check's ``macros:back_to_back`` wants at least that: it
fails r05's placement and passes r06's (41 of 41).

ECO stage on r05
----------------

The routing round of r05's first ECO attempt ran over two hours. Run again
at verbose 1, the router's first pass on 556 nets left 7,657 violations,
falling to 2,444 after five passes, most of them Metal4 shorts with VDD,
VSS and three SRAMs. A probe (``BALLINA_ROUTE_PROBE``, one pass, DRC
report) put them on nets of the first round, such as ``net23217`` (576 x
586 um), which had no guides: marked for the incremental global route by
taking one pin off and on, 64 of the 282 nets of the first round kept
their old, empty guide set, and the bounding-box guides that the stage
then gave them crossed the SRAMs. The same probe with the nets detached
while the incremental route starts gave every one of them guides (0 of
282 left without). A plain detailed route of r05's untouched database
reads 416 violations in its first pass, all Metal1 and Metal2 spacing at
clock nets, which the later passes clear.

With that change (commit e4f394e) and two test-mode rounds, the stage on
r05 read:

.. code-block:: text

   round         corner, mode    before                        repair
   1 (r05)       slow, func      setup -3.83, hold -0.67       repair_design 20 buffers, 24 resized; setup 14 buffers,
                                                               66 resized; 19 hold buffers, 11 delay cells
   1t            slow, shift     recovery -0.03, hold -1.86    recovery mended (+0.49), 48 hold buffers
   2t            fast, shift     hold -0.15, 174 endpoints     99 hold buffers
   2             fast, func      hold -0.26 (cmd_data[2])      4 delay cells; 701 nets routed
   detailed route: 4,232 violations after the first pass, 862, 760, 1, 0
   antennas: 2, then 1 after three repairs
   after, slow, func:   setup -0.14 ns, TNS -0.70 (u_lane[0].thr_bank[0][34..39])
   after, slow, shift:  setup +0.42, hold +0.12
   after, fast, func:   hold -0.12 ns; 60 slew and 13 capacitance misses

The stage then wrote the eco variant's final report and GDS, sealed and
filled by the kit's scripts. Sign-off of this variant, run r05_eco2
(``signoff run signoff/ballina.toml --record -j 12``, every group but drc,
commit 8754d41):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.142 ns; 9 of 15335 endpoints miss, by 0.6989 ns in all
   fail hold/func/fast_1p32V_m40C: -0.019428 ns; 4 of 15309 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.1582 ns, adc_data[1] to data_in[1]; 9 endpoints
   fail hold/shift/typ_1p20V_25C: -0.055021 ns; 2 endpoints
   output hold and recovery pass in every mode and corner
   electrical: 221 slew and 75 capacitance pins over at slow
   clocks: 392.14 ps at cmd_div's clock pin at typical
   PASS lvs 26 of 26, PASS ir (0.309%), PASS power (71.7 mW), PASS antenna
   SIGNOFF FAIL: the pending rows of output hold and recovery matched nothing

The ECO's own reports read setup 0.002 ns better and func fast hold 0.1 ns
worse than sign-off, and missed the adc_data inputs' test-mode hold at
fast, which its fast test-mode round had repaired to its 0.05 ns margin.

r06
---

Synthesis gave the same netlist as r05 (same checksum of 1_2_yosys.v).
Stage times on 8 threads: global placement 6.8 min, tree and repair 13.3,
global routing 11.4 (0 overflow on every layer, Metal2 31.0% used),
detailed routing 47.6 (0 violations), final report 10.5.

.. code-block:: text

   round         corner, mode    before                        repair
   1             slow, func      setup -5.21, TNS -129.2       repair_design 20 buffers; setup 9 buffers, 36 resized;
                                                               56 hold buffers, 10 delay cells
   1t            slow, shift                                   2 buffers; 25 hold buffers
   2t            fast, shift     489 endpoints                 201 hold buffers
   2             fast, func      hold -0.21                    6 hold buffers, 5 delay cells; 1,479 nets routed
   detailed route: 1, then 0 violations; antennas 0 after 113 diodes
   after, slow, func:   setup -0.64 ns, TNS -6.65 (host bridge spi_read_data[29], trace_ren SCD, mbist fail[4])
   after, slow, shift:  setup +1.12, hold +0.03
   after, fast, func:   hold -0.08 ns

Diagnosis: the first round reached its setup target, and the test-mode
hold rounds that follow it then put 226 buffers on paths that are also
timed in the functional mode (scan data pins and domain-joining paths),
which cost r06 0.6 ns of functional setup. A functional slow round after
the test-mode rounds, or test-mode hold repair with the functional setup
slack as its bound, is the next change; it is not written yet.

Not done: sign-off of r06 (its DRC alone took 5.7 hours on r05), the
project's tiled fill for the density items, and the second functional
round.
