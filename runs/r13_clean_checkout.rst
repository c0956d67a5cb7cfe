r13: the first release 1.1 candidate build, stopped after its GDS
=================================================================

r13 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the
repository at commit 0d51907, with an empty build folder and an empty HOME,
on 8 threads (``THREADS`` 8), started at 11:58:07 UTC. It was stopped at
14:49:44 UTC, as its sign-off began, by ending the make and its child
processes by their ids, because the ECO stage's last report read the slow
corner 2.18 ns short of setup (below). r13 has no sign-off result, and it
is not a release.

Changes since r12
-----------------

- Trace pair seam 3.54 um (was 1.86), floorplan check and floorplan fault
  (9a11bb8); cause and proof in runs/r13_nwell_cause.txt.
- The ECO's last routing round repaired antennas at 90% of the kit's
  cumulative limits (9fc3099).
- The tiled fill's filler space (0d51907); runs/r13_fill_probe.txt.

Flow, wall time of each step
----------------------------

.. code-block:: text

   synthesis               1:10      tree                     3:53
   floorplan               1:01      global route and repair 19:23
   placement              11:26      detailed route          44:50
   finish (fill, report)   8:32      ECO stage, 10 rounds  1:05:12
   ECO report and GDS      8:30      seal ring and fill       7:18

The placement differs from r12's from the macro step on (T1 at y 1,580.88
um, T0 at 1,912.26 um). Global route: no overflow; its setup repair ended
at -0.081 ns on the route's estimates (r12: -0.382 ns). Detailed route: 0
violations. The flow's own final database read -0.87 ns on the ECO's first
extraction (r12: -1.89 ns).

The ECO stage
-------------

Slow corner, functional mode, unless named (the ECO's own reports):

.. code-block:: text

   round                         r13                           r12
   1  slow, before               -0.87 ns, TNS -9.07           -1.89 ns, TNS -6.65
   4  slow, setup repair         -0.557 -> -0.408 ns on its    (no chain)
                                 estimates, 41 buffers, 33 of
                                 them one chain
   6  slow report after round 5  -2.57 ns, TNS -13.65          -1.48 ns, TNS -12.27
   7  slow, setup repair         ended at -1.142 ns on its     repaired
                                 estimates, "unable to repair"
   9  fast: hold, route, antennas  hold +0.04 ns after it;     hold -0.01 ns after it
                                 antenna repair at 90% of the
                                 limits: 133, 9 and 2 nets,
                                 287 diodes; 0 nets over the
                                 kit's limits after it
   10 slow report                -2.18 ns, TNS -14.47          +0.04 ns, TNS 0
      slow report, test modes    +0.42 ns                      +1.55 ns

The worst path at round 10 runs from u_core.u_lane[0].tag_pipe[12] to
u_core.u_lane[0].excess_s10[48]: 4.19 ns of its 9.80 ns lie in 33
sg13g2_buf_1, _2 and _8 in series (rebuffer22770 down to rebuffer22737), and an
sg13g2_o21ai_1 (_43470_) drives 163 fF at 2.42 ns of slew. The chain
appears in the database of round 4 (6_0_eco1f.odb) and in none before it:
round 4's setup repair, on the placement estimates of the nets that it
changes, built it for 0.15 ns on those estimates, and routed (round 5) the
path read -2.57 ns, before any antenna diode. Round 7 could not repair it.
The diodes of round 9 came after it; how much they added to the final
figure was not measured. r10's trial r10_rc2_eco built a chain of 43 in the
same way (runs table).

Its GDS
-------

The sealed and filled GDS has SHA-256 ae375f011e2e...; the tiled fill's
read-back found 0 touching and 0 close pairs on Metal1 to Metal5 (87,381,
113,331, 70,146, 67,136 and 99,206 fill shapes). It is not a release GDS,
since its layout misses setup.

Probes on this GDS, in r13's clone after the stop:

.. code-block:: text

   sign-off's drc group      PASS, 3 of 3 items, 3,263 s (`signoff run signoff/ballina.toml
   (--only drc, 4 jobs)      --only drc --out build/signoff/r13_drc`): main decks and density;
                             906 Pad.fR inside the bond pads' black boxes, not counted;
                             the wells part reads 0 markers (1,163 s), no NW.b1 inside
                             T1 or T2 (release 1.0: 516)
   kit's maximum rule set,   M2.d 138, every other rule 0, every *Fil.* rule 0 (2,383 s);
   part 5, on a copy with    the M2.d markers are the emptied macros' pin stubs, as in
   the SRAM cells emptied    probe p19 (release 1.0's fill: 38 filler-space markers)
   sign-off's routing group  OPEN, 5 of 6 items passed, 409 s: top_layer lists the 56
   (--only routing, 4 jobs)  bond pads' TopMetal2 ports, as in r12 (the 'tool:' row)
   kit's stricter antenna    20 markers on two gates, two shapes each, each a cumulative
   deck ('signoff help       ratio repeated on every higher layer (1:16:29, two threads,
   closing'), run outside    beside the other probes):
   make as for r11             201.6 from Metal2 up, gate at 2011.1, 1951.2 to 1953.7 um,
                               inside trace macro u_trace0
                               213.6 from Metal4 up, gate at 2011.1, 1204.5 to 1207.1 um,
                               inside trace macro u_trace3
                             release 1.0's three gates (two inside u_cand[0], the
                             command-sender clock gate) are not marked; none is over 220

Trial r13c: the chain guard on r13's layout
-------------------------------------------

Trial r13c ran the ECO stage of commit 5c80f5c (chain guard; antenna
margin in round 5) in a clone of that commit, on r13's base databases,
copied in: the flow before the ECO stage does not change between 0d51907
and 5c80f5c. Slow corner unless named:

.. code-block:: text

   round                           r13c                          r13
   1  slow, before                 -0.87 ns; took out 4 chains,  -0.87 ns
                                   44 buffers
   4  slow, before                 -0.12 ns; took out 5 chains,  -0.557 ns; built the
                                   70 buffers                    33-buffer chain
   5  fast: hold, route, antennas  antenna repair at 90%: 109,   antennas left to round 9
                                   6 and 1 nets, 222 diodes;
                                   0 nets over the kit's limits
   6  slow report after round 5    -0.67 ns, TNS -5.44           -2.57 ns, TNS -13.65
      the same, test modes         +0.31 ns                      not read
   7  slow, setup repair           -0.352 ns with chains; took   ended at -1.142 ns
                                   out 5 chains, 74 buffers;
                                   ended at -0.409 ns on its
                                   estimates, "unable to repair"

r12's round 7 ended at +0.409 ns. So the guard removes the chains, and the
routed path no longer loses 2 ns, but the repair without buffering leaves
setup about 0.4 ns short on the new placement. In round 9 the antenna check at the
kit's own limits found 20 nets over them after the routes of rounds 7 and 8,
and their repair was being routed when the session that ran r13c stopped:
r13c has no final figure.

Follow-up
---------

- Commit aa2cbb9 moves the 10% antenna margin from round 9 to round 5, so
  that the slow rounds 7 and 10 see the diodes; round 9 repairs at the
  kit's limits again. It has not run in a full ECO stage. Its message
  reads as if the diodes caused the miss; they did not: the miss was there
  after round 5, as above.
- The chain is the ECO's own fault on a new layout, and release 1.1 needs
  it fixed at its cause before a new candidate build.
