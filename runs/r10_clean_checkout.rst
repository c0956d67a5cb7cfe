r10: make signoff from a clean checkout with the ECO's hold mend on the extraction, and the release run
======================================================================================================

r10 is one ``make signoff`` in a fresh clone of the repository at commit
147f437, with an empty build folder and an empty HOME, on 8 threads
(``THREADS`` 8, sign-off on 12 jobs and its BIST power variant beside it on
3). The clone was not changed while it ran. Without ``--record``, sign-off
compared its figures with runs/signoff.csv, which r09 wrote. The release
run, ``signoff run signoff/ballina.toml --release -j 6 --out
build/signoff/release``, ran in the same clone beside r10's own sign-off,
once the GDS was sealed and filled (below).

Changes since r09
-----------------

Only the ECO stage and the Makefile changed; RTL, constraints,
flow/config.mk and every flow hook before the ECO are r09's.

- c7e1984: the ECO reads the extraction again between ``repair_timing
  -hold`` and the delay-cell mend (r09's 0.2 ps hold miss at
  u_cand[0]'s A_DIN[12]).
- fc9bec2: clock-report-fault makes build/clock itself (r09's make
  stopped there).

Flow, wall time of each step
----------------------------

From the flow's log files and the results' dates. The probe of the kit's
stricter antenna deck on r09's GDS (runs/r09_antenna_strict.txt, 2
threads, nice 19) ran beside the placement and routing; the release run
(6 jobs) and two ECO trials (4 and 2 threads) ran beside sign-off.

.. code-block:: text

   synthesis               1:25      tree                     5:26
   floorplan               1:02      global route and repair 29:46
   placement              12:06      detailed route          45:45
   finish (fill, report)   9:52      ECO stage, 10 rounds    65:11 (routing rounds 17 and 35)
   ECO report and GDS      9:02      seal ring and fill       6:37
   sign-off               67:19      project's checks        13:38

The flow's figures up to the ECO repeat r09's: its first slow round read
-1.89 ns of setup and -2.91 ns of hold, as in r09.

ECO stage
---------

The ECO's own reports, on its own extraction scaled to the corner (not
sign-off figures). Rounds as in the plan's ECO section; the session names
are those of flow/Makefile.inc.

.. code-block:: text

   round                            setup (slow)   hold                      nets changed
   1  slow, func (eco1)             -1.89 ns       -2.91 ns slow             693 (2 clock-leaf buffers,
                                                                                  72 slew buffers)
   2  slow, shift (eco1t)                          -2.16 ns slow             201
   3  fast, shift (eco2t)                          -0.18 ns fast             2,477 (4 delay cells)
   4  slow, setup only (eco1f)      +0.19 ns                                 7
   5  fast, func, route (eco2)                     -0.32 to -0.26 ns fast    3,256 routed (6 delay cells)
   6  slow reports (eco3)           -1.64 ns (TNS -12.39)  +0.15 ns slow
   7  slow, second pass (eco4)      -1.64 ns       left alone                31 (repair_design: 26 nets
                                                                                  within the 15% capacitance
                                                                                  margin, 1 buffer)
   8  fast, shift (eco4t)                          -0.26 ns fast             66
   9  fast, func, route (eco5)                     -0.13 to -0.02 ns fast    119 routed (10 delay cells),
                                                                                  124 diodes
   10 slow reports (eco6)           +0.03 ns (clk group +0.11)  +0.25 ns slow

Round 9's last hold figure is again on scan-enable pins (SCE of
u_model0's read register), which every sign-off mode holds constant.

Sign-off (run r10, inside ``make signoff``, 12 jobs; BIST variant beside it on 3)
---------------------------------------------------------------------------------

.. code-block:: text

   mode     corner   setup WNS    hold WNS
   func     slow     +0.111 ns    +0.254 ns
   func     typ      +2.083 ns    +0.164 ns
   func     fast     +2.948 ns    +0.083 ns
   bist     (as func)
   shift    slow     +1.539 ns    +0.254 ns
   shift    typ      +4.236 ns    +0.164 ns
   shift    fast     +5.778 ns    +0.083 ns
   capture  (as shift)

   setup TNS 0; output setup and hold, recovery, removal and pulse width
   pass in every mode and corner (slack: 78 of 78)
   setup worst: u_core.u_lane[0].current_s9[0][1] to excess_s10[38] (func slow)
   hold worst:  scan_in[1] to u_core.u_lane[0].charge_carry_part_s10[18]/SCD (fast)
   electrical: FAIL, 33 of 37: capacitance at slow, 1 pin in each mode,
               u_core.u_host_bridge.model_low_word[14]$_DFFE_PN0P_/Q
               (sg13g2_sdfrbpq_1) 303.9 fF against 300; no slew or fanout miss
   clocks:     pass, 38 of 38 (clock-pin slew at typical 73.9 ps at worst)
   drc:        0 items (906 Pad.fR inside the bond pads' black boxes not counted;
               density passes; the kit's extra rules left out), 4,046 s
   lvs:        26 of 26, 3,398 s
   routing:    0 router violations; top_layer open (pending row)
   power:      73.59 mW (peak window); BIST variant 84.61 mW
   ir:         0.337% VDD, 0.330% VSS; BIST 0.353% VDD, 0.324% VSS
   record:     20 of 20 figures within the record's tolerance of r09's
   antenna, grid, macros, placement, crossings, equiv, rtl, gatesim, bench,
   coverage, mutants (90%), corners, parasitics, sdc, constrained,
   exceptions, goals, size, structure, design: pass

The verdict was SIGNOFF FAIL: 27 groups passed, electrical failed on the
one capacitance pin, and routing was open under its pending row
(top_layer). r09's hold miss is closed: u_cand[0]'s A_DIN[12] no longer
appears, and the worst hold at fast is +0.083 ns in every mode.

The capacitance pin's net, u_core.host_model_din[14], runs from the host
bridge to place19148 (sg13g2_buf_1) some 500 um below, round the model
SRAMs; no ECO round changed it. Round 7's ``repair_design -cap_margin 15``
counted it among 26 nets within 15% of their limits, on the ECO's
extraction of round 5's routed layout (295.5 fF), but buffered only one of
them: it plans its buffers on estimated wires, on which the net stays under
the limit. The mend that follows repair_design took only pins over the
limit itself. Round 9's route and antenna repair of other nets then added
8.4 fF to it, from the wires routed beside it (the net itself was not
rerouted and has no diode): the ECO's own extraction after that round
(round 10) reads 303.9 fF, as sign-off does. Commit 661c7a1 makes that
mend buffer every pin within the margin, on the extraction read again
after repair_design. Rerun on r10's round 7 input (trial r10_eco7, runs
table), it found 44 pins within 15%, 22 of them the bond pads' (left
alone), and added 26 buffers. No full build has run that commit.

The project's own checks
------------------------

Inside ``make signoff``, after sign-off, on r10's ECO variant:

.. code-block:: text

   current-density        PASS: 45.8% of the limit at worst on the peak workload
                          (Metal1, VSS), 40.0% on the BIST workload
   current-density-fault  FAIL at four times the current (63 segments over 70%),
                          as it must
   power-report           build/power/power_integrity.rst (doc/power_integrity.rst
                          is regenerated from r10's folders)
   check-floorplan        45 of 45, 52.5% over the L
   scan-sim               PASS, 4 chains of 1781 to 1782 flops, 85 s
   xcheck-sim             PASS, no control output unknown after reset, 21 s
   bist-sim               PASS, March C- on 7 macros from SPI and from the
                          bist_start pad, 122 s
   scan-sim-fault         FAIL on a broken chain (1 of 4), as it must
   xcheck-sim-fault       FAIL on a flop without reset (29 errors), as it must
   bist-sim-fault         FAIL, u_cand[0] reported (4 errors)
   clock-report-fault     MISSED at a 10 ps skew target, as it must
   clock-report           every target met at typical
                          (clk registers 2.023 to 2.656 ns, 0.633 ns skew)

The BIST log is runs/r10_bist_sim.txt, the clock report
runs/r10_clock_typ.txt and the current density runs/r10_current_density.txt.
No BIST run with the final SDF was made: the simulation runs on Verilator,
which takes no SDF.

Wall time
---------

``make signoff`` ran 4:27:55 (14:05:52 to 18:33:47 UTC, 15 cores) and
ended with status 0, every target run: within the 5 hours with 32 minutes
to spare, while the probes above and the release run shared the machine.

Release run
-----------

``signoff run signoff/ballina.toml --release -j 6 --out
build/signoff/release`` in r10's clone at 147f437, on r10's layout, from
17:12:50 to 18:30:04 UTC (77 minutes, beside r10's own sign-off).

.. code-block:: text

   SIGNOFF FAIL ballina (not signed off): 27 passed; failed: routing, electrical

   routing:    top_layer fails: a release admits no pending row, and the 56 signal
               ports are the bond pads' TopMetal2 shapes (the pending row's reason)
   electrical: the same capacitance pin, 303.9 fF against 300 at slow
   drc:        the kit's extra rules were not run ("a release of over 10,000 cells")
   every other group: as in r10's own sign-off

Release 1.0 is therefore not made: the design is not signed off.

Hand-off views
--------------

``make views VIEWS=...`` ran in r10's clone after it was brought to commit
13dd2de (the Liberty models without the board driving cell, commit
16d512d; nothing that make signoff reads changed), on r10's layout and
sign-off folders: 1:54, 30 files listed in MANIFEST.txt (commit 13dd2de):
the sealed and filled GDS, LEF, both netlists, the SDC of four modes, the
Liberty model and SPEF of three corners, both workloads' IR results and
current density, the power integrity page and the pad list.
