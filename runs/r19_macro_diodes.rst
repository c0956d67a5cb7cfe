r19: diodes beside the SRAM pins and the TopMetal2 space (runs r19 to r19c)
=============================================================================

Runs r19, r19a, r19b and r19c build the layout of main's flow after
release 1.2: the grid with its TopMetal2 pairs 5 um apart (c353b87) and
the ECO's diode rounds 10d, 10m and 10n (*Ballina-MPC specification*,
Timing ECO). The RTL is release 1.2's (RTL freeze 1475119). None of them is
a ``make signoff`` from a clean checkout of one commit: r19's base flow and
ECO rounds 1 to 10p ran in a fresh clone, and each later trial ran the
rounds from 10d or 10m onward with the commands that ``make -n flow-eco``
prints, then the seal ring and fill, then the sign-off targets, on a saved
copy of the databases before them. All ran with THREADS=8.

- Verdict of r19c: **SIGNOFF OPEN**, 27 groups passed, none failed; routing
  is open on its 'tool:' row alone (top_layer, the 56 bond-pad ports, the
  same as in r18, at signoff 1.6d). The design is not signed off: only
  SIGNOFF PASS is.
- The kit's stricter antenna deck (``make antenna-strict``) on r19c's GDS:
  0 markers in its 31 rules (limit 200, 220 may stand). Release 1.2's GDS
  read 221 at u_core.u_cand[0].u_macro/A_BIST_ADDR[7] in an outside run,
  219.5 in probe p45.
- The TopMetal2 space check (``make topmetal2-space``) on r19c's GDS:
  0 markers. Release 1.2's GDS has five (record p47).

Runs
----

- r19: a fresh clone of c353b87, ``make flow-finish THREADS=8`` from
  05:06:34 to 06:03:44 UTC on 2026-12-28 (the flow's own stages). The clone
  was then moved to 773e7dd, whose commits after c353b87 change the ECO
  stage (round 10d), the bench and the project's checks, and
  ``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran from 06:04:15. It
  ended at 07:27:56, make's exit status 2, in round 10d: after
  repair_antennas had put in its two diodes, the detailed route stopped
  with DRT-0352 (input route guides are congested). 690780e draws the
  guides that the repair marks congested again unmarked before that route.
- r19a: 690780e, round 10d onward on r19's database after round 10p
  (round 10d follows 10p). Round
  10d put 1,844 diodes beside SRAM inputs and 416 beside gates that SRAMs
  drive. Sign-off's electrical group failed, 25 of 37: 47 SRAM input pins
  over their slew limit at slow, the worst u_core.u_trace1.u_macro/A_DIN[6]
  at 1.225 ns against 0.595 ns, since the diodes' nets were routed after
  the last slow repair. The TopMetal2 space check passed on its GDS; the
  run was stopped before drc, lvs and the stricter antenna deck.
- r19b: e60cf8a, which adds round 10m (slow, mend only, on 10d's routed
  extraction) and round 10n (fast hold repair, a diode only where a net has
  none within 30 um of its pin, and the route of both rounds' nets), on
  r19's database after round 10p. Round 10d: 1,591 diodes beside SRAM inputs and
  416 beside gates that SRAMs drive, 253 pins kept the diode of an earlier
  round within 30 um, 48 congested guides drawn again. Round 10m: 42
  buffers. Round 10n: 53 diodes. Sign-off: SIGNOFF FAIL, 26 groups passed;
  electrical 33 of 37, one pin, u_core.u_trace2.u_macro/A_DIN[4] at
  0.6928 ns against 0.5952 ns at slow, in each mode. Round 10m had read
  that pin at 0.566 ns, under its limit, and round 10n's route of the
  nets beside it took it over.
- r19c: 9ccd517, whose round 10m buffers every SRAM input within 15% of
  its slew limit (ECO_SLEW_MARGIN), on r19b's round-10d database, from
  09:43:09 to 11:27:17 UTC. Round 10m: 74 SRAM input pins within 15%
  (FLW-0976), 77 new or resized cells. Round 10n: 88 diodes (2,172 pins
  had one within 30 um), diode to pin median 13.6 um and 31.4 um at most,
  no hold delay cell; 0 nets over the kit's own antenna limits after its
  repair. Then the seal ring and fill,
  ``make -j4 signoff-full signoff-bist antenna-strict topmetal2-space
  SIGNOFF_ARGS=--record THREADS=8`` and the project's own targets (scan,
  four-state and BIST simulations and their faults, current density,
  power page, floorplan check, metal patch fault, clock report), each with
  exit status 0.

Figures of r19c
---------------

Sign-off's figures (build/signoff/ballina/report.json of r19c), against
release 1.2's run r18:

.. code-block:: text

   figure                              r19c          r18
   setup, func and bist slow           +0.431 ns     +0.447 ns
   setup, shift and capture slow       +0.918 ns     +0.911 ns
   hold slow / typical / fast          +0.258 / +0.167 / +0.093 ns   +0.278 / +0.169 / +0.094 ns
   electrical                          37 of 37      37 of 37
   drc (main decks and density)        0             0
   lvs                                 26 of 26      26 of 26
   cell area                           958,943 um2   946,324 um2
   placed cells                        54,990        52,809
   utilization over the L (routed)     52.8%         52.5%
   power, peak workload                88.31 mW      88.26 mW
   IR drop, peak workload              0.317%        0.317%
   wire length                         3.413 m       3.398 m
   clk at typical (make clock-report)  2.381 ns insertion, 0.599 ns skew   2.362 ns, 0.595 ns

The stricter antenna deck took about 49 minutes beside the sign-off run
(11:05:47 report). GDS SHA-256
85128aeb18fe4a3bb95f006158b6cbd663f0441d63fb7afbb23fb412569699cf.

Not run on r19c: ``make drc-every`` (the kit's extra rules), the release
run and ``make views``. Release 1.2's layout is not changed by these runs.
