r20: make signoff from a clean checkout of 9ccd517
==================================================

Run r20 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh
clone of commit 9ccd517 with an empty build folder and an empty HOME, from
15:04:24 to 18:56:00 UTC on 2026-12-28 (3:51:36), make's exit status 0.
It builds main's layout after release 1.2 (README, Layout after release
1.2): the grid with its TopMetal2 pairs 5 um apart and the ECO's diode
rounds 10d, 10m and 10n, on release 1.2's RTL.

- Verdict: **SIGNOFF OPEN**, 27 groups passed, none failed; routing is
  open on its 'tool:' row alone (top_layer, the 56 bond-pad ports, at
  signoff 1.6d). The design is not signed off: only SIGNOFF PASS is.
- Not applicable: lock, frozen, rebuilt, levels, faults, and record (the
  run wrote runs/signoff.csv, which is committed from this run).
- ``make antenna-strict``, the kit's stricter antenna deck on the final
  GDS: ``antenna_strict: PASS no gate marked (limit 200, 220 may stand)``,
  0 markers in its 31 rules. Its fault target failed the 1 mm Metal2 wire
  at 827.6, as it must.
- ``make topmetal2-space``: ``topmetal2_space: PASS 0 markers in 1
  rules``. Its fault target failed the two 10 um lines 3 um apart, as it
  must.

Same layout as trial r19c
-------------------------

The flow's databases of r20 have the SHA-256 of r19's and r19c's at each
point compared: the base 6_final.odb (f881038263263e90...), ECO rounds 2,
4, 4t, 5h (10h), 5p (10p) and 5d (10d), and the ECO's 6_final.odb
(6baf6f2eeead2d33...). Round 10d put 1,591 diodes beside SRAM inputs and
416 beside gates that SRAMs drive, with 253 pins that had a diode within
30 um; round 10n 88 more, as in r19c (record r19). The final GDS has the
SHA-256 of r19c's,
85128aeb18fe4a3bb95f006158b6cbd663f0441d63fb7afbb23fb412569699cf, and
sign-off's figures equal r19c's but for the RTL simulation's time
(18.5 s against 18.0 s). runs/signoff.csv is the same in both.

Figures
-------

.. code-block:: text

   figure                              r20 (= r19c)                  r18, release 1.2
   setup, func and bist slow           +0.431 ns                     +0.447 ns
   setup, shift and capture slow       +0.918 ns                     +0.911 ns
   hold slow / typical / fast          +0.258 / +0.167 / +0.093 ns   +0.278 / +0.169 / +0.094 ns
   electrical                          37 of 37                      37 of 37
   drc (main decks and density)        0                             0
   lvs                                 26 of 26                      26 of 26
   antenna (sign-off)                  1 of 1                        1 of 1
   stricter antenna deck               0 markers                     219.5 (p45), 221 (outside run)
   TopMetal2 space (TM2.bR)            0 markers                     5 (p47)
   cell area                           958,943 um2                   946,324 um2
   placed cells                        54,990                        52,809
   utilization over the L (routed)     52.8%                         52.5%
   power, peak / BIST workload         88.31 / 84.99 mW              88.26 / 84.92 mW
   IR drop, peak / BIST workload       0.317% / 0.348%               0.317% / 0.346%
   current density, peak / BIST        31.3% / 35.3% of the limit    31.3% / 35.1%
   clk at typical (make clock-report)  2.381 ns insertion, 0.599 ns skew   2.362 ns, 0.595 ns
   wall time                           3:51:36                       3:24:45

Current density is at 1.25 times each workload's current, the worst
segment a Metal1 rail in both (VSS on the peak workload, VDD on the BIST
workload). The scan shift, four-state reset and BIST simulations passed,
and each failed its damaged input, as did the current-density, clock
report and metal patch fault targets. The floorplan check passed 45 of 45.

The routed picture (runs/routed.png) was written by ``make image
STYLE=routed`` from r19c's final database, which is r20's byte for byte.

Not run on r20: ``make drc-every`` (the kit's extra rules), the release
run (``--release``), which fails on the open 'tool:' row, and ``make
views``. The power page (*Ballina-MPC power integrity*) stays release
1.2's, from r18.
