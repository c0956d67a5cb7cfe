r11: make signoff from a clean checkout with the ECO's capacitance-margin mend
=============================================================================

r11 is one ``make signoff`` in a fresh clone of the repository at commit
13c95b9, with an empty build folder and an empty HOME, on 8 threads
(``THREADS`` 8, sign-off on 12 jobs and its BIST power variant beside it on
3). The clone was not changed while it ran. Without ``--record``, sign-off
compared its figures with runs/signoff.csv, which r09 wrote. No release run
was made on r11.

Changes since r10
-----------------

Only the ECO stage changed; RTL, constraints, flow/config.mk and every flow
hook before the ECO are r10's.

- 661c7a1: after repair_design, the ECO's slow second-pass round reads the
  extraction again and buffers every pin within the capacitance margin
  (15% of its limit), not only the pins over the limit (r10's
  model_low_word[14] at 303.9 fF against 300).

Commit 13c95b9 adds only records to 661c7a1.

Flow, wall time of each step
----------------------------

From the results' dates. Beside the run: the probe and the two trials of
the fitted layer capacitances (trials r10_rc1 and r10_rc2, runs table; 4
threads, the second at nice 19), and the kit's stricter antenna deck on
r11's GDS beside its sign-off (2 threads, nice 19; runs/r11_antenna_strict.txt).

.. code-block:: text

   synthesis               1:13      tree                     3:56
   floorplan               1:05      global route and repair 24:31
   placement              11:09      detailed route          36:56
   finish (fill, report)   7:32      ECO stage, 10 rounds    52:18
   ECO report and GDS      6:58      seal ring and fill       6:00
   sign-off               48:58      project's checks        11:10

The flow's figures up to the ECO repeat r10's: the repair after global
routing ended at +0.093 ns on the global route's parasitics, and the ECO's
first slow round read -1.89 ns of setup (TNS -6.65 ns) and -2.91 ns of hold
on the flow's own final database.

ECO stage
---------

The ECO's own reports, on its own extraction scaled to the corner (not
sign-off figures). Rounds as in the plan's ECO section.

.. code-block:: text

   round                            setup (slow)   hold                      nets changed
   1  slow, func (eco1)             -1.89 ns       -2.91 ns slow             692 (2 clock-leaf buffers,
                                                                                  72 slew buffers,
                                                                                  16 delay cells)
   2  slow, shift (eco1t)                          -2.16 ns slow             201
   3  fast, shift (eco2t)                          -0.18 ns fast             2,477 (4 delay cells)
   4  slow, setup only (eco1f)      +0.19 ns                                 7
   5  fast, func, route (eco2)                     -0.32 ns fast             3,255 routed (6 delay cells)
   6  slow reports (eco3)           -1.48 ns (TNS -12.27)  +0.17 ns slow
   7  slow, second pass (eco4)      -1.48 to +0.41 ns  left alone            82 (44 pins within the 15%
                                                                                  capacitance margin, 22 of
                                                                                  them the bond pads', left
                                                                                  alone; 26 buffers)
   8  fast, shift (eco4t)                          -0.24 ns fast             80
   9  fast, func, route (eco5)                     -0.13 to -0.01 ns fast    176 routed (10 delay cells),
                                                                                  124 diodes
   10 slow reports (eco6)           +0.04 ns       +0.25 ns slow

Round 7 buffered u_core.u_host_bridge.model_low_word[14]/Q among its 26
pins, as trial r10_eco7 did. Round 9's last hold figure is again on
scan-enable pins (SCE of u_model0's read register), which every sign-off
mode holds constant. Round 10 reads 18 capacitance misses, all on the bond
pads' board-facing pins, which sign-off holds to their delay tables' range
(r10's round 10: 19, the pads' and model_low_word[14]).

Sign-off (run r11, inside ``make signoff``, 12 jobs; BIST variant beside it on 3)
---------------------------------------------------------------------------------

.. code-block:: text

   mode     corner   setup WNS    hold WNS
   func     slow     +0.240 ns    +0.254 ns
   func     typ      +2.095 ns    +0.154 ns
   func     fast     +2.953 ns    +0.044 ns
   bist     (as func)
   shift    slow     +1.553 ns    +0.254 ns
   shift    typ      +4.247 ns    +0.154 ns
   shift    fast     +5.786 ns    +0.044 ns
   capture  (as shift)

   setup TNS 0; output setup and hold, recovery, removal and pulse width
   pass in every mode and corner (slack: 78 of 78)
   setup worst: u_core.u_lane[0].current_s9[0][1] to excess_s10[38] (func slow)
   hold worst:  u_core.u_trace_unit.trace_din_measured[3] to
                u_core.u_trace2.u_macro/A_DIN[3] (fast, every mode)
   electrical: pass, 37 of 37: no slew, capacitance or fanout miss at any
               corner; the worst capacitance listed is the bond pads'
               board-facing pins (5,000 fF, held to their tables' 10,000 fF)
   clocks:     pass, 38 of 38 (clock-pin slew at typical 73.6 ps at worst)
   drc:        0 items (906 Pad.fR inside the bond pads' black boxes not counted;
               density passes; the kit's extra rules left out), 2,934 s
   lvs:        26 of 26, 2,747 s
   routing:    0 router violations, overflow 0; top_layer open (pending row)
   power:      73.60 mW (peak window); BIST variant 84.61 mW
   ir:         0.337% VDD, 0.331% VSS; BIST 0.353% VDD, 0.324% VSS
   record:     20 of 20 figures within the record's tolerance of r09's
   antenna, grid, macros, placement, crossings, equiv, rtl, gatesim, bench,
   coverage, mutants (90%), corners, parasitics, slack, clocks, electrical,
   sdc, constrained, exceptions, goals, size, structure, design, power, ir,
   drc, lvs: pass

The verdict was **SIGNOFF OPEN**: 28 groups passed, and routing was open
only under its pending row (top_layer, a limit that misstates the
requirements: the chip's 56 signal ports are the bond pads' TopMetal2
shapes). No group failed. r10's capacitance miss is closed: the pin's net
is buffered in round 7, and no pin but the bond pads' is listed.

The hold figure at fast fell from r10's +0.083 ns to +0.044 ns, on trace2's
A_DIN[3], which trial r10_eco7 had read at +0.04 ns on the ECO's
extraction: it passes, with less margin than r10's.

The project's own checks
------------------------

Inside ``make signoff``, after sign-off, on r11's ECO variant:

.. code-block:: text

   current-density        PASS: 45.9% of the limit at worst on the peak workload
                          (Metal1, VSS), 39.9% on the BIST workload
   current-density-fault  FAIL at four times the current, as it must
   power-report           build/power/power_integrity.rst (doc/power_integrity.rst
                          is regenerated from r11's folders)
   check-floorplan        45 of 45, 52.5% over the L
   scan-sim               PASS, 4 chains of 1781 to 1782 flops, 62 s
   xcheck-sim             PASS, no control output unknown after reset, 17 s
   bist-sim               PASS, March C- on 7 macros from SPI and from the
                          bist_start pad, 86 s
   scan-sim-fault         FAIL on a broken chain (1 of 4), as it must
   xcheck-sim-fault       FAIL on a flop without reset (29 errors), as it must
   bist-sim-fault         FAIL, u_cand[0] reported (4 errors)
   clock-report-fault     MISSED at a 10 ps skew target, as it must
   clock-report           every target met at typical
                          (clk registers 2.023 to 2.657 ns, 0.634 ns skew)

The BIST log is runs/r11_bist_sim.txt, the clock report
runs/r11_clock_typ.txt and the current density runs/r11_current_density.txt.
No BIST run with the final SDF was made: the simulation runs on Verilator,
which takes no SDF.

Wall time
---------

``make signoff`` ran 3:31:46 (19:29:11 to 23:00:57 UTC, 15 cores) and ended
with status 0, every target run: within the 5 hours with 88 minutes to
spare. r10 took 4:27:55 with a release run and two ECO trials beside it.

Kit's stricter antenna deck
---------------------------

Run by hand on r11's final GDS beside its sign-off (2 threads, nice 19;
49:00, 3.7 GB): 32 markers on the same three gates as r09's, cumulative
ratios 205.2, 200.7 and 200.2 against 200, none over 220
(runs/r11_antenna_strict.txt). Sign-off's antenna check passes.

Hand-off views
--------------

``make views VIEWS=build/views`` ran in r11's clone at 13c95b9 on r11's
layout and sign-off folders: 30 files listed in MANIFEST.txt (commit
13c95b9): the sealed and filled GDS, LEF, both netlists, the SDC of four
modes, the Liberty model and SPEF of three corners (one corner per
session), both workloads' IR results and current density, the power
integrity page and the pad list. None of them is committed.
