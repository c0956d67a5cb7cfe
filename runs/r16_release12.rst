r16: the release 1.2 candidate layout (trial r16u and run r16)
==============================================================

Release 1.2 mends four faults of release 1.0 (design review R34 to R37):
the step window across streams in mid-update, frames kept while the
engine is stopped, sync and bist_start levels taken as edges after a
reset, and scan_en's shift-capture switch timed in no sign-off mode. It is
a new run from a new RTL freeze (1475119), not an ECO on a frozen
database. **No release 1.2 is made**: the candidate layout misses one DRC
rule (below), and no single ``make signoff`` of the candidate commit,
c4a85be, has run from a clean checkout.

- Sign-off on trial r16u's layout: **SIGNOFF FAIL**, 26 groups passed;
  drc failed on one M2.b marker; routing open on its 'tool:' row alone.
- Every other figure that release 1.0 passes passes, with setup +0.447 ns
  at func slow (r12 +0.240) and hold +0.094 ns at fast (r12 +0.044).

Runs
----

- Trial r16t, a fresh clone of 48ea8a2 (the first RTL, with a window
  judged against both the last command sent and the ready frame), ran
  ``make gds`` on 6 threads and was stopped in global route. Its tree stage
  read 1,872,714 um2 of design area against 1,857,722 for 7933101's RTL at
  the same stage (a clone of 7933101 run to the tree on 4 threads), +15.0k
  um2 before the 54 window registers that 2078152 added, which put the
  routed utilization near 53.1% against the floorplan check's 53%. Its
  worst path ran from the sender's buffers into the lanes' new window
  bounds: -0.40 ns before the post-tree repair, +0.025 ns after it, on
  placement estimates. 1475119 then centred the window on one command and
  kept the lanes of 7933101.
- Trial r16u is a fresh clone of 1475119 with an empty build folder and an
  empty HOME: ``make gds`` on 8 threads, 10:50:19 to 13:09:18 UTC (2:18:59).
  The clone was then fast-forwarded to 2a1016d (bench, model, cases and a
  document only) and ``make signoff SIGNOFF_ARGS=--record`` started, but
  make ran the flow's finish step and the ECO stage again from round 1,
  and was stopped after six minutes. The steps of the ``signoff`` target
  were then run by hand; sign-off's antenna group failed on net17566
  (below), and that run was stopped too. After the fix (c4a85be), ECO
  round 10h onward, the ECO's report and GDS, the seal ring and the fill
  ran again at c4a85be on r16u's own round-10 database (13:28:24 to
  14:03:08), then the ``signoff`` target's steps one by one, with
  ``--record``, in the clone at c4a85be (14:03:08 to 14:52:43).
- Run r16 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
  2a1016d with an empty build folder and an empty HOME, on 8 threads,
  started at 12:08:03 UTC. Its flow's final database (base 6_final.odb,
  SHA-256 0e0e484011ba...) and its ECO databases of rounds 1, 2, 3, 5, 9
  and 10 have the SHA-256 of r16u's. Its round 10h, the round that R38
  mends, also ended "nothing to repair". It was stopped by hand at
  14:27:08, in its fill, and has no sign-off result.

Flow of r16u, wall time of each step
------------------------------------

From the flow's own log table (seconds), beside run r16 from 12:08 on:

.. code-block:: text

   synthesis       46      tree                   194
   floorplan       37      global route and repair 761
   placement      520      detailed route        2194
   finish         233      ECO, GDS, seal, fill  about 1:16:00

The global route had no overflow on any layer (Metal2 29.3% used, Metal3
26.0%, Metal4 16.2%, Metal5 8.5%), and the detailed route ended with 0
violations. On the ECO's first slow extraction the flow's own final
database read -0.38 ns of setup (TNS -2.62 ns; r12 -1.89 ns). The ECO's
clock-wire mend found no tree wire over 0.4 ns at slow.

The routing round that was mended (R38)
---------------------------------------

Round 10 (slow, mends only) buffered 16 nets. Round 10h found no fast hold
to repair, and flow/eco.tcl left a routing round early when it changed no
net of its own, before it joined the earlier rounds' list, so those 16
nets kept the wires that they had before round 10. Sign-off's antenna
group then failed::

   fail nets: 1 nets break an antenna rule: net17566 on Metal5 at
   u_core.u_model_setup.gain[14]$_DFF_P_/D (ratio 722.92, at most 200.00)

c4a85be leaves a routing round early only when no net of the earlier
rounds' list remains. Round 10h at c4a85be routed the 16 nets (0
violations), found one antenna violation, repaired it, and ended with 0
nets over the kit's limits. The ECO's last reports read +0.45 ns of setup
at slow in func and +0.91 ns in shift, hold +0.28 ns at slow.

Sign-off of r16u (12 jobs; BIST variant beside it on 3)
-------------------------------------------------------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2607 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch:
           0.21 um.' at (795.36, 1137.11) in ballina_chip
   OPEN  routing      5 of 6 items passed, 1696 s
   PASS  antenna      1 of 1 items passed
   PASS  slack        78 of 78 items passed
   PASS  electrical   37 of 37 items passed
   PASS  lvs          26 of 26 items passed, 2240 s
   SIGNOFF FAIL ballina (not signed off): 26 passed; failed: drc; open:
   routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The M2.b marker is a notch inside one net's own Metal2: _26968_ (driven
by _68658_) has a Via1 at x = 795.360 and a Metal2 segment at x = 795.355,
so its wire steps by 5 nm beside the Via2 enclosure, and the kit's deck
reads 0.21 um corner to corner across the step. The same segments are in
the flow's own final database (base 6_final.def), so the step comes from
the flow's detailed route, which reported 0 violations; no ECO round's
list names the net. It is not mended here: a scripted ECO
stage that routes that net again, and a sign-off after it, have not run.

The lock group is not applicable in a clone outside the project's own
folder, as in every earlier record. The record group wrote
runs/signoff.csv in r16u's clone; the committed file stays release 1.0's,
since r16u is not a release.

Before and after
----------------

r12 is release 1.0 (record r12, runs/signoff.csv and the README's table
at 6fb1c4b). The r16u figures are sign-off's and the project's scripts'.

.. code-block:: text

   figure                                   r12 (1.0)    r16u
   setup, func and bist slow (ns)           +0.240       +0.447
   setup, shift and capture slow (ns)       +1.553       +0.911
   hold, slow / typical / fast (ns)         +0.254 / +0.154 / +0.044
                                                         +0.278 / +0.169 / +0.094
   timed endpoints                          80,240       87,754
   excepted endpoints                       20,396       20,400
   power, peak workload (mW)                91.97        88.26
   IR drop, peak workload (% VDD)           0.344        0.317
   power, BIST workload (mW)                84.61        84.92
   IR drop, BIST workload (% VDD)           0.353        0.346
   current density at 1.25 times (%)        45.8 / 39.9  31.3 / 35.1  (peak / BIST)
   cell area (um2)                          948,969      946,324
   utilization over the L (%)               52.5         52.5
   placed cells                             52,538       52,809
   wire length (um)                         3,261,710    3,397,997
   clk insertion / skew at typical (ns)     2.657 / 0.634  2.362 / 0.595
   clock-pin slew at typical (ps)           73.6         93.0
   DRC items counted                        0            1 (M2.b)
   LVS                                      26 of 26     26 of 26
   mutants killed                           27 of 30     27 of 30 (90%, control 90%)
   update latency (cycles)                  816          816

The shift and capture setup figure is the reset recovery into the
command sender under the functional set_max_delay, as in r14 and r15u
(+0.314 and +0.265 ns). The project's own checks passed: the floorplan
check on the routed database (45 of 45, utilization 52.5%), the scan,
four-state reset and BIST gate simulations and their fault runs, current
density on both workloads, and the clock report (every clock meets its
target at typical).

Not run
-------

``make drc-every``, the kit's stricter antenna deck, the release run and
``make views`` did not run on r16u's GDS (SHA-256 50f8a2364d535b741ac5...).
