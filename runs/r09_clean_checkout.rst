r09: make signoff from a clean checkout, with the ECO's clock-pin slew mend, capacitance margin and second shift-mode hold round
=================================================================================================================================

r09 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the
repository at commit 7b845fe, with an empty build folder and an empty
HOME, on 8 threads (``THREADS`` 8, sign-off on 12 jobs and its BIST power
variant beside it on 3). The clone was not changed while it ran.
``--record`` makes the sign-off run write runs/signoff.csv from its own
figures in place of comparing them with r08's, so that a later clean
checkout at a commit holding that record can be compared with it.

Changes since r08
-----------------

Only the ECO stage changed (commit f1f1419); RTL, constraints,
flow/config.mk and every flow hook before the ECO are r08's, and the flow's
logs up to global route repeat r08's figure for figure (263 buffers for
272 nets, 78 jumpers, 167 diodes).

- Slow rounds 1 and 7 buffer register clock pins whose slew at the slow
  corner exceeds 0.15 ns (r08: 177.4 ps at typical against 150 on the
  g_fill[6] leaf).
- Round 7 repairs capacitance to 85% of each limit, for the last routing
  round's antenna diodes (r08: net21118 from 280.6 fF to 332.1 fF).
- Round 8, fast corner in the shift mode, repairs hold in the second pass
  (r08: -0.159 ns at fast on adc_data[3]).
- signoff/pending no longer lists r08's hold, capacitance and clock-slew
  misses.

Flow, wall time of each step
----------------------------

From the flow's log files (end of each step). CI (14 minutes) and the ECO
trial r08_eco7 (4 threads) ran beside the global and detailed routes.

.. code-block:: text

   synthesis               1:25      tree                     4:59
   floorplan               1:14      global route and repair 34:54
   placement              14:01      detailed route          55:55
   finish (fill, report)  11:49      ECO stage, 10 rounds    about 79 min
                                                             (routing rounds 18 and 44)

ECO stage
---------

The ECO's own reports, on its own extraction scaled to the corner (not
sign-off figures):

.. code-block:: text

   round                              setup (slow)   hold                      nets changed
   1  slow, func                      -1.89 ns       -2.91 ns slow             688 (2 clock-leaf buffers,
                                                                                  72 slew buffers, 218 hold buffers)
   2  slow, shift                                    -2.16 to +0.100 ns slow   201 (109 hold buffers)
   3  fast, shift                                    -0.18 to +0.100 ns fast   (29 hold buffers)
   4  slow, func, setup only          +0.19 to +0.52 ns                        7
   5  fast, func, route                              -0.32 to -0.26 ns fast    3,246 routed
   6  slow reports after 5            -1.44 ns       +0.15 ns slow
   7  slow, func, second pass         -1.44 to +0.41 ns estimated              43 (no clock pin over
                                                                                  0.15 ns; 26 nets
                                                                                  under the margin)
   8  fast, shift, second pass                       -0.26 to +0.100 ns fast   80 (14 hold buffers)
   9  fast, func, route                              -0.13 to -0.02 ns fast    146 routed; 113 + 1 diodes
   10 slow reports after 9            +0.02 ns (clk group +0.28)  +0.25 ns slow

Round 9's last hold figure is on the scan-enable pins (SCE) of u_model0's
read register, which the ECO's constraints time with scan_en free and
which every sign-off mode holds constant.

Sign-off (run r09, inside ``make signoff``, 12 jobs, ``--record``; BIST variant beside it on 3)
-----------------------------------------------------------------------------------------------

.. code-block:: text

   mode     corner   setup WNS    hold WNS
   func     slow     +0.277 ns    +0.252 ns
   func     typ      +2.077 ns    +0.081 ns
   func     fast     +2.944 ns    -0.000182 ns  1 endpoint
   bist     (as func)
   shift    slow     +1.539 ns    +0.252 ns
   shift    typ      +4.236 ns    +0.081 ns
   shift    fast     +5.776 ns    -0.000205 ns  1 endpoint
   capture  (as shift, hold at fast -0.000182 ns)

   hold miss:  u_core.u_host_bridge.host_cand_din[12] to u_core.u_cand[0].u_macro/A_DIN[12]
               through place19263 (sg13g2_buf_1), in every mode at fast; setup TNS 0
   electrical: pass, 37 of 37 (no slew, capacitance or fanout miss at any corner)
   clocks:     pass, 38 of 38 (clock-pin slew at typical within 150 ps)
   drc:        0 items (906 Pad.fR inside the bond pads' black boxes not counted;
               density passes; the kit's extra rules left out), 3,600 s
   lvs:        26 of 26, 3,174 s
   routing:    0 router violations; top_layer open (pending row)
   power:      73.59 mW (peak window); BIST variant 84.61 mW
   ir:         0.337% VDD, 0.330% VSS; BIST 0.353% worst
   antenna, grid, macros, placement, crossings, equiv, rtl, gatesim, bench,
   coverage, mutants (90%), corners, parasitics, sdc, constrained,
   exceptions, goals: pass

The verdict was SIGNOFF FAIL: 26 groups passed, slack failed on the one
hold endpoint above, routing was open under its pending row (top_layer),
and record wrote 18 figures to runs/signoff.csv (committed from this run).
r08's three misses are closed: test-mode hold on adc_data, the capacitance
pin and the clock-pin slew.

The hold miss is 0.2 ps. The ECO's last routing round had read it at
-0.003 ns before its repair; ``repair_timing -hold`` then left placement
estimates on the path's nets (it tried them and gave them back) and read
+0.171 ns, so the delay-cell mend after it passed the endpoint by. The
ECO's own extraction and sign-off's agree on the path to 0.1 ps. Commit
c7e1984 reads the extraction again before the mend; rerun on this round's
input, the mend put a delay cell there (+0.259 ns in the ECO's view), and
after that round's route and antenna repair (trial r09_eco9, runs table)
the ECO's extraction read the pin at +0.230 ns at fast, with no other hold
miss at fast in the shift mode and none in the functional mode but the
scan-enable pins, which sign-off does not time. No full build or sign-off
has run that commit yet.

The project's own checks
------------------------

``make signoff`` went on after sign-off with each of the project's checks
and stopped at the last but one, the clock report's fault target, which
wrote to build/clock before any target had made that folder (in r08 these
steps ran by hand from a work tree that had it). The Makefile now makes it
there. The two remaining targets were then run by hand in r09's clone,
unchanged, after ``mkdir -p build/clock``:

.. code-block:: text

   current-density        PASS: 45.8% of the limit at worst on the peak workload
                          (Metal1, VSS), 40.0% on the BIST workload
   current-density-fault  FAIL at four times the current, as it must
   power-report           build/power/power_integrity.rst (doc/power_integrity.rst
                          is regenerated from r09's folders)
   check-floorplan        45 of 45, 52.5% over the L
   scan-sim               PASS, 4 chains of 1781 to 1782 flops, 87 s
   xcheck-sim             PASS, no control output unknown after reset, 41 s
   bist-sim               PASS, March C- on 7 macros from SPI and from the
                          bist_start pad, 142 s
   scan-sim-fault         FAIL on a broken chain (1 of 4), as it must
   xcheck-sim-fault       FAIL on a flop without reset (29 errors), as it must
   bist-sim-fault         FAIL, u_cand[0] reported
   clock-report-fault     stopped: build/clock missing (see above); by hand:
                          MISSED at a 10 ps skew target, as it must
   clock-report           by hand: every target met at typical
                          (clk registers 2.021 to 2.654 ns, 0.633 ns skew)

The BIST log is runs/r09_bist_sim.txt, the clock report
runs/r09_clock_typ.txt and the current density runs/r09_current_density.txt.
No BIST run with the final SDF was made: the simulation runs on Verilator,
which takes no SDF.

Wall time
---------

``make signoff`` ran 4:52:01 (08:36:52 to 13:28:53 UTC, 15 cores) until
the clock report's fault target stopped it; the two targets left took
3:30 by hand, so the run to its end took about 4 h 56 min, within the 5
hours but with little to spare. CI (14 minutes) and the four-thread ECO
trial r08_eco7 ran beside its routing: its detailed route took 55:55
against r08's 43:33 on the same database. Of the rest: the ECO stage about
76 minutes (routing rounds 18 and 44), its report and GDS 11, seal ring and
fill 7.5, sign-off 60 (BIST variant, 15, beside it), the project's checks
14.
