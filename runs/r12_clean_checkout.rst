r12: the release build, with the peak workload as the requirements define it
============================================================================

r12 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the
repository at commit 6fb1c4b, the release 1.0 commit, with an empty build
folder and an empty HOME, on 8 threads (``THREADS`` 8, sign-off on 12 jobs
and its BIST power variant beside it on 3). The clone was not changed
while it ran, except for runs/signoff.csv, which sign-off wrote from the
run's figures (``--record``): the new peak workload changes the power
figures that the record compares, and the window's figures have new names.
That file is committed from r12.

A first start of this build at 08d360d was stopped during global
placement, because probe p17 (runs table) showed that power_report.py read
the bench's figures wrongly; 6fb1c4b fixes it.

Changes since r11
-----------------

The RTL, the constraints and every flow setting are r11's. What changed:

- the workload run of the testbench, its cases and the SRAM models' access
  log (a5e7f3b), and the power window's figures in signoff/ballina.toml
  (peak_from_ns and peak_to_ns);
- the pending row, now a 'tool:' row, and the floorplan fault, which now
  carries a TopMetal1 signal wire (4a8b295);
- power_report.py, which writes the peak window's counts (a5e7f3b, 6fb1c4b).

Flow, wall time of each step
----------------------------

From the results' dates. Beside the run: the kit's extra DRC rules on
r11's GDS (4 jobs, ``make drc-every`` in r11's clone), in its first
minutes the end of a local CI run and of probe p17, and from its sign-off
on the release run and the views.

.. code-block:: text

   synthesis               1:05      tree                     3:41
   floorplan               1:00      global route and repair 23:58
   placement              10:32      detailed route          38:31
   finish (fill, report)   8:30      ECO stage, 10 rounds    53:03
   ECO report and GDS      8:17      seal ring and fill       6:32
   sign-off               50:41      project's checks        13:51

The flow repeats r11 exactly. Every database from synthesis to the ECO's
final one (6_final.odb, SHA-256 58d1468f781f...) has the same SHA-256 as
r11's, and so has the sealed and filled GDS (54f75ae3c428...). The ECO's
rounds are therefore r11's (record r11).

Sign-off (run r12, inside ``make signoff``, 12 jobs; BIST variant beside it on 3)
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
   electrical: pass, 37 of 37: no slew, capacitance or fanout miss at any corner
   clocks:     pass, 38 of 38 (clock-pin slew at typical 73.6 ps at worst)
   drc:        0 items (906 Pad.fR inside the bond pads' black boxes not counted;
               density passes; the kit's extra rules left out), 3,037 s
   lvs:        26 of 26, 2,739 s
   routing:    0 router violations, overflow 0; top_layer open ('tool:' row)
   power:      91.97 mW (peak window, 403,218 to 403,694 ns; pads 20.31 mW,
               macros 3.24 mW); BIST variant 84.61 mW
   ir:         0.344% VDD, 0.338% VSS; BIST 0.353% VDD, 0.324% VSS
   record:     not compared; 35 figures written to runs/signoff.csv
   antenna, grid, macros, placement, crossings, equiv, rtl, gatesim, bench,
   coverage, mutants (90%), corners, parasitics, slack, clocks, electrical,
   sdc, constrained, exceptions, goals, size, structure, design, power, ir,
   drc, lvs: pass

The verdict was **SIGNOFF OPEN**: 27 groups passed, none failed, and
routing was open only under its 'tool:' row (top_layer: the check counts
the chip's 56 signal ports, the bond pads' TopMetal2 shapes). The record
group was not applicable, since the run wrote the record.

Every figure but power and IR equals r11's, as the layout is the same.
The peak power rose from r11's 73.60 mW to 91.97 mW. Most of the rise is
the pads (4.49 to 20.31 mW), since the command link, spi_miso and the
ADC link all switch in the new window, and switching power in the core
(19.45 to 32.03 mW). The IR analysis leaves out the pads and draws 71.66
mW (r11: 69.10 mW), so the drop rose only from 0.337% to 0.344% on VDD.
The BIST workload still draws more in the core (79.1 mW) and keeps the
highest VDD drop, 0.353%.

The peak window and its counts
------------------------------

The testbench's workload run, on RTL and on the final netlist alike:

.. code-block:: text

   window          403,218 to 403,694 ns (476 ns): from frame 8's first ADC word
                   to the last beat of record 6's command frame
   u_cand[0]       58 reads            u_trace0  1 read (bank A, held)
   u_model0        1 read              u_trace1  0 (bank A, held)
   u_model1        1 read              u_trace2  2 writes (bank B, recording)
   ADC link        24 words            u_trace3  2 writes (bank B, recording)
   command link    29 beats            SPI       10 rising edges of spi_sclk
   update latency  816 cycles at most (UPDATE_MAX), FLAGS: late only

u_trace1 is not read in the window: SPI reads one trace word per 2.85 us
transfer, and the window is 476 ns.

The project's own checks
------------------------

Inside ``make signoff``, after sign-off, on r12's ECO variant:

.. code-block:: text

   current-density        PASS: 45.8% of the limit at worst on the peak workload
                          (Metal1, VSS), 39.9% on the BIST workload
   current-density-fault  FAIL at four times the current, as it must
   power-report           build/power/power_integrity.rst (doc/power_integrity.rst
                          is regenerated from r12's folders)
   check-floorplan        45 of 45, 52.5% over the L
   scan-sim               PASS, 4 chains of 1781 to 1782 flops, 72 s
   xcheck-sim             PASS, no control output unknown after reset, 21 s
   bist-sim               PASS, March C- on 7 macros from SPI and from the
                          bist_start pad, 105 s
   scan-sim-fault         FAIL on a broken chain (1 of 4), as it must
   xcheck-sim-fault       FAIL on a flop without reset (29 errors), as it must
   bist-sim-fault         FAIL, u_cand[0] reported (4 errors)
   clock-report-fault     MISSED at a 10 ps skew target, as it must
   clock-report           every target met at typical
                          (clk registers 2.023 to 2.657 ns, 0.634 ns skew)

The BIST log is runs/r12_bist_sim.txt, the clock report
runs/r12_clock_typ.txt and the current density runs/r12_current_density.txt.
No BIST run with the final SDF was made: the simulation runs on Verilator,
which takes no SDF.

Wall time
---------

``make signoff`` ran 3:39:41 (01:33:20 to 05:13:01 UTC, 15 cores) and ended
with status 0, every target run: within the 5 hours with 80 minutes to
spare.

Hand-off views
--------------

``make views`` ran in r12's clone after ``make signoff``, on r12's layout
and sign-off folders, in 2:04: 30 files listed in MANIFEST.txt with their
size and SHA-256: the sealed and filled GDS (the same SHA-256 as above),
LEF, both netlists, the SDC of four modes, the Liberty model and SPEF of
three corners (one corner per session), both workloads' IR results and
current density, the power integrity page and the pad list. The manifest
names commit 6fb1c4b and marks the clone as modified, since sign-off had
rewritten runs/signoff.csv in it (``--record``); no other file differed.
None of the views is committed.

Release run
-----------

``signoff run signoff/ballina.toml --release -j 8 --out build/signoff/release``
ran in r12's clone on r12's layout once r12's sign-off had written
runs/signoff.csv, beside the project's checks and the views (04:59:37 to
05:49:20 UTC, 49:43). It ended **SIGNOFF FAIL** (exit status 1):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1125 s
           fail top_layer: 56 nets above Metal5: adc_clk on TopMetal2 at 105.000 1535.000 um, ...
   PASS  record       37 of 37 items passed, 0 s
   SIGNOFF FAIL ballina (not signed off): 28 passed; failed: routing; not applicable:
   lock, frozen, rebuilt, levels, faults

A release admits no open row, so the 'tool:' row fails there. Nothing else
failed. The whole output is runs/r12_release.txt.

Kit's extra DRC rules
---------------------

``make drc-every`` ran every deck, the extra rules included, on r11's GDS,
which r12's equals byte for byte, beside r12 (4 jobs, 00:44:44 to 05:31:15
UTC). Every part finished. The maximum rule set marks 38 filler-space items
(M2Fil.b 11, M3Fil.b 26, M4Fil.b 1) between shapes of the project's tiled
fill, and every other extra rule finds 0 (runs/r12_drc_extra.txt). The
fill is not changed in release 1.0.
