Ballina-MPC specification
=========================

Ballina-MPC is the controller die for one phase leg of a solid-state
transformer. Every switching half-cycle of 10 us (1,200 cycles of the 120 MHz
core clock) it takes the port voltages and transformer current of sixteen
dual-active-bridge modules from the ADC aggregator, balances the stack,
predicts peak current, zero-voltage switching (ZVS) and charge for every
candidate triple-phase-shift command, and sends the best feasible command for
each module to the modulator. This document is the specification. The ports,
registers and link protocols are given in *Ballina-MPC interface*.

Names
-----

=============================  ==============================================
Item                           Name
=============================  ==============================================
Top module with pad ring       ``ballina_chip``
Core module                    ``ballina_core``
Implementation level           ``ballina`` (one flat level)
Sizing parameter               ``LANES`` (1 to 3, default 1)
Timing modes                   ``func``, ``bist``, ``shift``, ``capture``
Clocks                         ``clk``, ``adc_clk``, ``spi_sclk``, ``cmd_div``,
                               ``cmd_clk``
Supply nets                    ``VDD``, ``VSS`` (core), ``IOVDD``, ``IOVSS``
=============================  ==============================================

Units
-----

Every unit is one module in one file under ``rtl/``.

==================  ==========  =================================================
Unit                Clock       Function
==================  ==========  =================================================
adc_receiver        adc_clk     Link capture, frame check, asynchronous FIFO
sample_store        clk         Double-buffered v1, v2 and i of each module
balance_unit        clk         Stack sum, share and charge target per module
model_setup         clk         Model record read, slopes, parameter banks
prediction_lane     clk         One candidate per cycle, fully pipelined
selector            clk         Running minimum over all lanes
update_sequencer    clk         Module and pass schedule, table addresses
command_sender      cmd_div     Command frame buffer and link
trace_unit          clk         Ping-pong trace of measured and predicted values
spi_target          spi_sclk    SPI mode 0 target and hand-off to the core
host_bridge         clk         Registers, table load, trace readback
mbist_controller    clk         March C- on every macro through its BIST port
clock_reset         all         Clock multiplexers, divider, reset synchronizers
==================  ==========  =================================================

Wrappers: ``sram_256x32`` and ``sram_512x64`` (the macros, with ``A_DLY`` tied
to 1 and both mask buses tied to all ones), ``clock_gate``
(``sg13g2_slgcp_1``, test enable on ``scan_en``), ``clock_mux``
(``sg13g2_mux2_1``) and ``sync_2ff``.

Fixed-point formats
-------------------

All arithmetic is two's complement integer arithmetic. ``>>>`` is an
arithmetic shift right (floor division by a power of two). ``sat24`` clamps a
signed value to the range -2^23 to 2^23-1, and ``usat24`` clamps a
non-negative value to 2^24-1.

==================  ========  ==================================================
Quantity            Format    Meaning
==================  ========  ==================================================
v1, v2              u16       Port voltages, ADC codes
i                   s16       Measured transformer current (traced only)
d1, d2, d3          u9        Phase shifts in steps of T_half / 512
offset              s9        Candidate table entry
g, ng               u16       Slope gains of the model record
a1, a2              u12       Current slope per step due to port 1 and port 2
thr_p1 .. thr_s2    u12       ZVS current thresholds of the four legs
w                   u16       Charge error weight
q_target            s24       Charge target of the module
current             s24       Current at a switching instant
charge q1, q2       s24       Charge into port 1 and port 2 over a half-cycle
cost, shortfall     u24       Selection metrics
==================  ========  ==================================================

A command is the triple (d1, d2, d3). d1 is the primary bridge's inner phase
shift, d2 the secondary bridge's inner phase shift and d3 the outer phase shift
of the secondary against the primary. Every field covers 0 to 511.

Update schedule
---------------

An update starts when the sample store raises frame complete while the engine
is running (``CTRL.run`` set, tables valid, no BIST) and no update or command
stream is in progress. A frame that completes while an update or stream is in
progress is held and starts the update once both have ended. The sample
store is double-buffered, so the first word of a newer frame withdraws a held
frame, and the update then waits for that newer frame. A frame that
completes while the engine is stopped is dropped, and so is a held frame when
the engine stops (``CTRL.run`` or ``CTRL.tables_valid`` cleared, an engine
soft reset or a BIST run), so after a restart the first update waits for a
frame that completes with the engine running. An update ends
when the sixteenth command is queued in the sender. The update latency, frame
complete to the sixteenth command queued, must stay under 900 cycles. The
engine records the longest in ``UPDATE_MAX`` and the last in ``UPDATE_LAST``.
A held frame's latency also counts the cycles it was held, so after
``FLAGS.update_overrun`` the latency can exceed 900 cycles. The limit applies to
an update that starts when its frame completes.

The update runs these steps:

1. The balance unit sums v1 over the stack, forms the share and each module's
   charge target (about 36 cycles).
2. For each module the setup stage reads the model record, forms a1 and a2 and
   loads one of the three parameter banks of every lane.
3. Each module gets a coarse pass and then a fine pass. Each lane evaluates
   ``COARSE_PER_LANE`` coarse and ``FINE_PER_LANE`` fine candidates per
   module, set by ``LANES`` so that an update stays under 900 cycles:

   =====  ===============  =============  ====================
   LANES  COARSE_PER_LANE  FINE_PER_LANE  Candidates per module
   =====  ===============  =============  ====================
   1      36               12             48
   2      24               8              64
   3      16               5              63
   =====  ===============  =============  ====================

4. The passes are interleaved as C0, C1, F0, C2, F1, ..., C15, F14, F15, where
   Cm is the coarse pass of module m and Fm its fine pass. Fm starts only once
   the coarse result of module m has left the selector, and the sequencer
   stalls before F15 until it has.
5. When a module's fine pass has drained, its command is queued in the sender
   and its measured and predicted values are written to the trace.

The previous command of module m is the last command sent for m on the
command link, safe commands included. It is kept by the sender and is reset
only by ``rst_n`` (to 0). An engine soft reset does not change it.

An update's frame is sent only right after the commands that its windows
were judged against, which are called prev[m] below. With no frame ready
when the update starts, prev[m] is the previous command of module m. The
only stream that can run during the update is then a safe frame, which
discards the update (Command sender). With a frame ready when the update
starts, that frame can stream during the update, so prev[m] is the ready
frame's command for m, and the update's frame is discarded if the ready
frame is still unsent when the update ends. The setup stage takes prev[m]
one cycle before it loads m's parameter bank.

Balancing
---------

::

  sum      = v1[0] + ... + v1[15]                       (u20)
  share    = sum >>> 4
  dev[m]   = v1[m] - share                              (s17)
  bal[m]   = clip((K_BAL * dev[m]) >>> 4, -DEV_LIMIT, DEV_LIMIT)
  q_target[m] = sat24((Q_REF <<< 8) + bal[m])

``K_BAL`` (u8), ``Q_REF`` (s16), ``DEV_LIMIT`` (u16) and ``STEP_LIMIT``
(u9) are registers. A write of ``BALANCE``, ``LIMITS`` or ``CAND_SET``
during an update may act on part of that update, and the next update uses
the new value. The allowed window of every field of module m is
prev[m] - STEP_LIMIT to prev[m] + STEP_LIMIT (Update schedule), intersected
with 0 to 511.

Setup
-----

The model record of module m is read at record address ``{m, bin}`` where
``bin = v1[m][15:11]``. Bits 63:0 of the record are held in ``u_model0`` and
bits 127:64 in ``u_model1`` at the same address.

==========  =======  ==========================================
Bits        Field    Use
==========  =======  ==========================================
15:0        g        a1 = (v1 * g) >> 20
31:16       ng       a2 = (v2 * ng) >> 20
43:32       thr_p1   ZVS threshold, primary leg switching at t = 0
55:44       thr_p2   ZVS threshold, primary leg switching at t = d1
67:56       thr_s1   ZVS threshold, secondary leg switching at t = d3
79:68       thr_s2   ZVS threshold, secondary leg switching at t = d3 + d2
95:80       w        Charge error weight
127:96      spare    Stored and read back, unused by the engine
==========  =======  ==========================================

A parameter bank holds a1, a2, the four thresholds, w, q_target, prev[m] and
the pass base (prev[m] for the coarse pass, the coarse result for the fine
pass). Each candidate carries a 2-bit tag that
selects the bank of its module (module m uses bank m mod 3), because the lane
pipeline holds candidates of up to three modules at once.

Candidates
----------

A candidate table word holds three offsets: bits 8:0 for d1, 17:9 for d2 and
26:18 for d3, each s9. Bits 31:27 are zero. Page 0 (word addresses 0 to 127)
holds the coarse offsets and page 1 (128 to 255) the fine offsets. Register
``CAND_SET`` selects one of four 32-word sets in each page, so lane k reads
word ``page * 128 + ((CAND_SET * 32 + j) mod 128)`` for its j-th candidate of
a pass. The
candidate number of lane k's j-th candidate is ``j * LANES + k``.

For each field of a candidate::

  coarse:  step_offset = (offset * STEP_LIMIT) >>> 8
  fine:    step_offset = offset
  value    = base + step_offset

A candidate is in window when every value lies in 0 to 511 and within
``STEP_LIMIT`` of prev[m]. Coarse entry 0 of each set should be offset zero,
so prev[m] is always evaluated. The fine pass is
centred on the coarse result.

Prediction
----------

Time runs over one half-cycle in 512 steps. The primary bridge voltage level
vp(t) and the secondary level vs(t), for 0 <= t < 512, are::

  vp(t) = 0 if t < d1, else +1
  vs(t) = if t >= d3:  0 if (t - d3) < d2, else +1
          if t <  d3:  0 if (t - d3 + 512) < d2, else -1

The four switching instants are T0 = 0, T1 = d1, T2 = d3 and
T3 = (d3 + d2) mod 512. They are sorted into S0 = 0 <= S1 <= S2 <= S3, with
S4 = 512. Interval j (0 to 3) runs from S_j to S_{j+1}::

  L[j]     = S[j+1] - S[j]                              (u10)
  vp[j]    = vp(S[j]),  vs[j] = vs(S[j])
  slope[j] = vp[j] * a1 - vs[j] * a2                    (s14)
  D[j]     = L[j] * slope[j]
  total    = D[0] + D[1] + D[2] + D[3]
  I[0]     = -(total >>> 1)
  I[j+1]   = I[j] + D[j]                                 (s24)

The value -(total >>> 1) follows from half-wave symmetry, i(t + T_half) =
-i(t). The current at instant T is I at T's sorted position, and coincident
instants have the same current.

Peak current::

  peak = max(|I[0]|, |I[1]|, |I[2]|, |I[3]|, |I[4]|)

ZVS conditions, each with its deficit (the shortfall of that leg)::

  t = 0:    i(T0) <= -thr_p1           deficit max(0, i(T0) + thr_p1)
  t = d1:   i(T1) <= -thr_p2           deficit max(0, i(T1) + thr_p2)
  t = d3:   i(T2) >=  thr_s1           deficit max(0, thr_s1 - i(T2))
  t = T3:   if d3 + d2 < 512:  i(T3) >= thr_s2,  deficit max(0, thr_s2 - i(T3))
            else:              i(T3) <= -thr_s2, deficit max(0, i(T3) + thr_s2)

``zvs_ok`` holds when all four deficits are zero, and
``shortfall = usat24(sum of the four deficits)``.

Charge into each port::

  Sum[j] = I[j] + I[j+1]
  q1 = sat24((vp[0]*L[0]*Sum[0] + ... + vp[3]*L[3]*Sum[3]) >>> 10)
  q2 = sat24((vs[0]*L[0]*Sum[0] + ... + vs[3]*L[3]*Sum[3]) >>> 10)

Cost::

  error = usat24(|q2 - q_target|)
  cost  = usat24(peak + ((w * error) >> 16))

q1 is defined for completeness. It does not enter the cost and is not
computed by the lanes. With a1 and a2 below 2^12 every current stays within
2,096,640, so the clamps of q2, shortfall, error and cost never act, and the
lanes may leave them out.

Selection
---------

Each candidate gets a 26-bit key::

  out of window:  key = 2^26 - 1
  zvs_ok:         key = {2'b00, cost}
  otherwise:      key = {2'b01, shortfall}

The selector keeps, per module, the candidate with the lowest key over the
coarse pass, and continues that running minimum over the fine pass. A
candidate replaces the held one only when its key is strictly lower, and
between lanes in one cycle the lower lane wins a tie, so the earlier candidate
number wins every tie. The held key starts at 2^26 - 1 with prev[m], so a
module whose candidates are all out of window keeps prev[m], flagged as
infeasible. In one cycle the
selector compares both lanes' keys and the held key in parallel from
registered values and selects with this tie rule.

The result of the coarse pass is the fine pass's base. The result of the fine
pass is the module's command. When its key has bit 24 set, no candidate was
ZVS-feasible. The module then takes the in-window candidate with the smallest
shortfall, which moves it toward the feasible region within the step limit.
The event sets the module's bit in ``INFEASIBLE``, counts in
``INFEASIBLE_COUNT`` and sets ``FLAGS.infeasible``.

Lane pipeline
-------------

A lane is held to 16 cycles from the candidate table read (the clock edge that
takes the address into the macro) to the selector update. Each stage is
budgeted at about 14 full-adder delays (6 ns at the slow corner).

=====  =================================================================
Stage  Work
=====  =================================================================
0      Address into the candidate macro (read edge)
1      Macro output into the read register beside the macro
2      Coarse scaling, offset times STEP_LIMIT
3      Base plus offset, range and window check
4      T3, wrap flag, comparisons for the sort
5      Sorted instants, interval lengths, levels and slopes
6      Slope partial products, low and high halves of each length
7      Current change D per interval
8      Pair sums and pair differences of D
9      Currents at the instants, current sums of the charge intervals
10     Peak magnitudes, ZVS excess per leg, charge rows to sum and carry
11     Final peak, leg checks, q2 minus q_target (low 12 bits)
12     High bits of the difference, error, metric
13     Weighted error rows and the metric, to sum and carry
14     Low 16 bits of the cost
15     High bits of the cost, key
16     Selector update
=====  =================================================================

Multi-operand sums are reduced by full-adder trees to a sum and carry pair in
registers, and wide additions are split across stage boundaries, so no stage
holds more than about one 25-bit carry chain. A candidate that fails ZVS gets
zero weight, so the same sum gives its shortfall. The interval that starts at
T2 always has vs = 0 or zero length, so only three charge products are
formed. An assertion in the lane checks that every key reaches the selector
exactly 16 cycles after its read edge.

Command sender
--------------

The sender runs on ``cmd_div`` (``clk`` divided by two). It holds two frame
buffers of sixteen commands: one filled by the update in progress and one
complete frame ready to send. When an update ends, its frame becomes the ready
frame.

The ``sync`` input marks the start of the modulator's half-cycle. It is
synchronized into ``clk`` and its rising edge increments ``HALF_INDEX``. A
``sync`` that is high as reset ends is no edge, since an edge counts only
after the pin has been seen low after the reset. At each sync edge the
sender:

* streams a safe frame (``SAFE_CMD`` for every module) while the trip is
  latched or the engine is stopped (``CTRL.run`` clear, engine soft reset, or
  BIST running);
* otherwise streams the ready frame, if there is one;
* otherwise sends nothing and counts the event in ``LATE_COUNT``.

A sync edge that arrives during a stream, such as a trip's safe frame, is
acted on when the stream ends. Otherwise the sender chooses one core cycle
after ``HALF_INDEX`` counts the edge.

The modulator applies a frame at the half-cycle boundary after it has been
received, so every module changes command at the same boundary. A safe
frame discards the ready frame and the update in progress, or one that
starts in the cycle of the safe frame's choice. An update that starts while
a frame is ready never replaces that frame: its own frame is discarded if
that frame is still unsent when the update ends. A sync edge whose choice
falls in the update's last cycle counts as sending the ready frame. An
update ends in the cycle in which its last command is queued, and
``STATUS`` bit 0 (update busy) reads 0 from the next cycle. So, with no stream
running, the update's frame
is kept when ``HALF_INDEX`` counts the edge two or more cycles before
update busy falls, and discarded when it counts the edge one cycle before
or later. A discarded update runs to its end, but its frame never becomes
ready. A frame stream takes 32 beats (about 64 core
cycles).

When the trip latch sets, the sender abandons any command in flight at the
next beat boundary and starts a safe frame with ``cmd_frame``. Ready frames
and every frame of an update that was in progress when the trip latched, or
that started while it was latched, are discarded. The first update that starts
after the host clears the trip gives a frame that is sent. Every command sent
updates the previous command of its module once both beats have been sent.

Trace
-----

The trace has two banks of two macros: bank A is ``u_trace0`` (measured) and
``u_trace1`` (predicted), bank B is ``u_trace2`` and ``u_trace3``. The
recording bank gets one measured and one predicted word per module per update,
at index ``{slot, m}``, where ``slot`` is ``UPDATE_COUNT`` at the update's
start, modulo 32, so the first update after reset writes slot 0.

A freeze is triggered by a host request (``TRACE_CTRL.freeze``), by the trip
latch setting, or by an update with an infeasible module. The trigger latches
its cause and ``HALF_INDEX``. A trigger while an earlier one is pending is
ignored, with its cause and ``HALF_INDEX``. That includes the infeasible
trigger of the update that completes the pending one. Recording goes on for
``POST_TRIGGER`` more updates, and the bank is then held. Recording switches at once to the other
bank if it is free. If both banks are held, recording stops until the host
releases one (``TRACE_CTRL.release_a`` or ``release_b``), and a trigger while
both are held sets ``FLAGS.trace_overflow``.

Memory BIST
-----------

The mbist_controller runs March C- on all eight macros in parallel through
their BIST ports::

  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

A 512x64 takes 10 x 512 = 5,120 operations, and a 256x32 runs the same
sequence over its 256 words. ``A_BIST_EN`` rises one cycle before the first
operation and falls one cycle after the last, as the macro requires. A start
comes from ``BIST_CTRL.start`` or from a rising edge of the ``bist_start``
pad. As with ``sync``, a pad that is high as reset ends starts nothing until
it has been low. A start is accepted only when the engine is stopped, no
update is in progress and the sender is on safe frames. Otherwise it is
refused and ``FLAGS.bist_refused`` is set. While BIST runs:

* ``CTRL.tables_valid`` is cleared at the start;
* a write of ``CTRL.run`` = 1 is refused and sets ``FLAGS.start_refused``;
* SPI accesses to any macro are refused (writes dropped, reads return 0) and
  set ``FLAGS.access_refused``, except a trace write, which is ignored and
  sets no flag, as at any other time;
* a write of ``CTRL.tables_valid`` is ignored;
* the sender sends safe frames.

``BIST_STATUS`` gives done and pass per macro. The tables stay invalid until
the host reloads them and sets ``CTRL.tables_valid``.

Clocks
------

=========  ============  =========  =========================================
Clock      Source        Frequency  Notes
=========  ============  =========  =========================================
clk        pad clk       120 MHz    Core
adc_clk    pad adc_clk   50 MHz     Forwarded with the ADC data, asynchronous
spi_sclk   pad spi_sclk  20 MHz     Runs only while spi_cs_n is low
cmd_div    divider       60 MHz     clk divided by two, at the cmd clock mux
cmd_clk    pad cmd_clk   60 MHz     Forwarded copy of cmd_div
=========  ============  =========  =========================================

In ``shift`` and ``capture`` (``test_mode`` = 1) every domain is clocked by
``clk`` at 25 MHz through its ``clock_mux``, and the divider is bypassed.

Resets
------

=====================  =========================================  ==========
Reset                  Effect                                     Minimum
=====================  =========================================  ==========
rst_n pad              Every domain. Released through a 2-stage   100 ns
                       synchronizer in clk, adc_clk and the
                       command clock. The SPI domain uses rst_n
                       directly, so sclk must be idle when rst_n
                       rises.
spi_cs_n high          Bit counter and output shifter only        50 ns
CTRL.adc_reset         ADC receiver, both FIFO pointers           register
                       together and the sample store's partial    write
                       frame. Words are discarded until the
                       next adc_frame.
CTRL.engine_reset      Balancing, setup, lanes, selector,         register
                       sequencer, the sender's frame buffers and  write
                       both FIFO pointers. A held frame is
                       dropped. An update in progress is
                       abandoned and sends no frame. The modules
                       it had finished count in
                       INFEASIBLE_COUNT and set
                       FLAGS.infeasible, and INFEASIBLE keeps
                       the last completed update. A command
                       stream in progress is sent whole.
                       Previous commands, registers and trace
                       are kept.
=====================  =========================================  ==========

The 100 ns of ``rst_n`` covers three periods of the slowest running clock
(adc_clk). A soft reset lasts from one register write to the next, at least
48 SPI clocks (2.4 us). No port accepts a transfer while the logic behind it
is in reset. In ``shift`` and ``capture`` the synchronizers are bypassed and
``rst_n`` drives every flop's reset.

Modes
-----

=======  =========  =======  ==========  ========================
Mode     test_mode  scan_en  bist_start  Clocks
=======  =========  =======  ==========  ========================
func     0          0        free        All functional
bist     0          0        1           All functional
shift    1          1        0           clk at 25 MHz only
capture  1          0        0           clk at 25 MHz only
=======  =========  =======  ==========  ========================

The table gives the levels at which you run each mode. The ``shift``
timing mode leaves ``scan_en`` free (Timing constraints).

In ``capture`` the logic works as in ``func``, with ``clk`` on every domain.
``adc_frame`` and ``adc_data`` are sampled on the rising edge of ``clk``, and
the sender sends one beat per ``clk`` cycle with ``cmd_clk`` following
``clk``. The trip latch cannot be set, and ``spi_cs_n`` no longer resets the
SPI target, so the SPI port is not used in test mode (hold ``spi_cs_n`` high
and ``spi_mosi`` low).

Change ``test_mode`` only while ``clk``, ``adc_clk`` and ``spi_sclk`` are
stopped low and the links are idle. In ``func``, stop ``clk`` while
``cmd_clk`` is low. The change keeps every register, table and previous
command, so you can load the tables in ``func`` and run updates in
``capture``.

Clock tree
----------

The core tree starts at the ``clk`` pad in the left part of the bottom edge
and is built by the flow's tree builder in clusters of eight sinks, the
kit's fanout limit, with buffers every 100 um. The ``adc_clk`` tree (178
registers) starts at its pad on the left edge and the ``spi_sclk`` tree (118
registers) at its pad at the top of the right edge, each through its clock
mux. Three parts of the clocking follow from the data flow and are set after
the tree is built:

- The lane's 2,346 registers sit behind one clock gate. Built from a leaf,
  they arrived 1.3 ns after the free registers, which the selector's compare
  and the register file's writes into the lane cannot absorb. The gate's
  clock pin is moved up the tree to the net whose arrival plus the depth of
  the gate's own subtree comes nearest the free registers' mean arrival.
- The command clock tree starts at the divider, so a divider clocked at a
  leaf puts every ``cmd_div`` register a whole tree later than the ``clk``
  registers. The divider is moved up the tree the same way. The request
  toggle and held buffers that cross from ``clk`` into ``cmd_div`` then see
  an offset of about 0.3 ns, which hold repair covers.
- The ``cmd_clk`` pad is lifted off its net while the tree is built, because
  the tree builder's latency balancing stops on the output pad, and is joined
  afterwards to the leaf of the command tree whose buffer is nearest the pad,
  so the forwarded clock leaves with the command registers' own clock and its
  load stays off the root.

The tree builder clusters sinks by placement, and where registers line an
SRAM's pin edge a cluster's net ran up to 850 um: in r03 the model read
registers' clock pins saw 658 ps of slew at the typical corner, against the
150 ps limit. After the pad is joined, every tree net whose end sinks
(register, clock gate, macro and pad pins) lie more than 250 um from its
driver gets a buffer at the centre of each group of such sinks, fed by a
chain of buffers no more than 250 um apart. Nets between the tree's own
buffers are left as the tree builder balanced them.

Every macro is clocked before its read register, so the 6.74 ns read at the
slow corner keeps the whole period less setup. ``scripts/clock_report.tcl``
reports insertion delay and skew per clock and sink kind and each macro's
clock against its read registers, one corner per session.

The report keeps apart the sinks that are offset on purpose: the divider,
clocked early, the macros, clocked before their read registers, and the
read registers themselves, which the long-wire buffers along the macro
edges clock late. The remaining registers of each clock are the balanced
set, and the tree is designed for these figures at the typical corner:

==========  ====================  ==========
Clock       Insertion delay, max  Skew, max
==========  ====================  ==========
clk         3.0 ns                0.8 ns
cmd_div     3.0 ns                0.5 ns
adc_clk     2.0 ns                0.5 ns
spi_sclk    2.0 ns                0.5 ns
==========  ====================  ==========

The skew figure for ``clk`` allows for the lane's gated subtree and the
moved gates, which the tree builder does not balance against the free
registers. ``make clock-report`` runs the report at all three corners on
sign-off's extraction and fails when the typical corner misses a target.
On r05's ECO variant with run r05_eco2's extraction every target is met
(``clk`` registers 1.821 to 2.520 ns, 0.700 ns of skew; ``cmd_div`` 0.253
ns; ``adc_clk`` 0.439 ns; ``spi_sclk`` 0.020 ns). r06's layout, read on the
flow's own final extraction, misses the ``clk`` target (1.955 to 3.174 ns,
1.219 ns of skew); it has no sign-off extraction.

A gate moved up the tree whose clock pin lies more than 250 um from its new
net's driver gets a buffer of its own beside it: in r05 the divider sat
783 um down the net of the ``clk`` pad's repair buffer and its clock pin
read 392 ps of slew at typical.

Timing ECO
----------

The flow repairs slew, capacitance and setup after global routing, on the
global route's parasitics, which follow the detours round the macros that
placement's estimates miss; hold is left to the tree stage and to the ECO
stage (``flow/global_route.tcl``). Runs r03 to r06 skipped that repair,
because its incremental reroute stopped on overflow (GRT-0116). The
overflow was nets routed straight over a macro: the SRAM's obstructions
cover Metal2 to Metal4 and its supply pins run up Metal4, Metal5 is
horizontal, so no vertical layer crosses a macro. On r06's tree every
overflow left after 15 global-route iterations was a clock net from a leaf
buffer in the strip under model macro M0 to registers above it. The strip
now has a placement blockage and carries only the bottom pads' routes.

That repair reads the wires with the platform's layer figures. Its
capacitance for Metal5 (0.0857 fF/um) is half of what the kit's extraction
gives on this design (0.175 fF/um, fitted over 22,310 routed nets of r10 by
``scripts/fit_layer_rc.py``), and the global route puts the long nets round
the macros on Metal5: the repair ended at +0.093 ns on its estimates in
r08 to r11, and the routed extraction of the same database read -1.89 ns.
``flow/layer_rc.tcl`` replaces the layer capacitances by the fit, scaled
per corner as sign-off scales its extraction; with it (trial r10_rc2, from
r10's tree) the repair ended at -0.02 ns on its estimates and the routed
extraction read -0.22 ns. It is off by default (``BALLINA_LAYER_RC=fitted``
turns it on): on that database the ECO stage's second-pass setup repair
built a chain of 43 ``sg13g2_buf_1`` on one path, which read -2.25 ns once
routed (trial r10_rc2_eco), and no clean-checkout sign-off has run with it.

The routed layout is then repaired by ``flow/eco.tcl`` in rounds of one
session each, with one corner and one mode loaded, since with two corners in
one session the generated clocks' latency mixes them. Each round reads an
extraction of the layout it reads, made in a session of its own and scaled
as sign-off scales its corners:

1. Slow corner, functional mode: clock-pin slew (below), slew,
   capacitance and fanout (``repair_design``), setup with a 0.4 ns margin for the estimated wires
   of the nets it changes, then hold. Edits only.
2. Slow corner, shift mode (sign-off's shift constraints, whose checks take
   in the capture mode's): reset recovery through the test-mode bypass, and
   hold of the tester inputs, ``scan_en`` among them, and of the scan paths
   that join the clock domains, which test_mode puts on one clock. Edits
   only.
3. Fast corner, shift mode: hold. Edits only.
4. Slow corner, functional mode again: slew, capacitance and setup with the
   same margin, hold left alone. The test-mode hold buffers of rounds 2 and
   3 sit on paths that the functional mode times too, and cost r06 0.6 ns
   of functional setup. Edits only.
5. Fast corner, functional mode: hold; then every net changed by any round
   is routed once, and antennas are repaired with 10% of margin under the
   kit's limits, so that the slow rounds after it see the diodes.
6. Reports of the slow corner on round 5's result, in both modes.
7. Slow corner, functional mode, on the extraction of round 5's routed
   layout: clock-pin slew, slew, capacitance with 15% of margin, and setup
   with the same margin as round 1, hold left alone. Edits only. The nets that rounds 1 to 5 changed were estimated
   from placement while they were repaired, and came out longer once
   routed: in r07h, setup read +0.45 ns before round 5's route and -0.92 ns
   after it, and in trial r07h_eco2p (this pass on r07h) the changed
   nets' extracted wire capacitance was 2.4 times their estimate in sum,
   against 1.2 times on a sample of other nets. In r08 the ECO's report
   read -1.46 ns after round 5's route, and sign-off found +0.261 ns after
   this pass's route. The capacitance margin is for round 9's antenna
   diodes and their wires, which come after the last slow repair: in r08
   they took net21118 (driven by ``fanout21119``, an ``sg13g2_buf_1``)
   from the 280.6 fF that this round read to 332.1 fF at sign-off's slow
   corner, against 300 (13 diodes, 14.5 fF of pins and 36 fF of wire). On
   r08's databases (trial r08_eco7) the round with the margin buffers that
   net.
8. Fast corner, shift mode: hold. Edits only. r08's second pass had no
   such round and missed shift and capture hold at fast by 0.159 ns on the
   adc_data inputs (record r08). The first pass's round 3 had read +0.100
   ns there after its repair; the second pass's round 7 read -0.17 ns on
   adc_data[3] again from round 5's routed extraction (trial r08_eco7),
   close to sign-off's -0.159 ns. In that trial this round read +0.101 ns
   after 22 hold buffers; r09 is its first full build.
9. Fast corner, functional mode: hold; then the nets of rounds 7 and 8 are
   routed, and antennas are repaired on every net.
10. Slow corner, functional mode, on the extraction of round 9's routed
    layout: mends only, that is slew and capacitance with 15% of margin
    and the slow stages of paths within the setup margin, hold delay
    cells left alone. Edits only. Round 7's ``repair_design`` nets are
    first routed in round 9: in r14 one of them read 325.1 fF against 300
    at sign-off.

Six more steps follow round 10, named as ``flow/Makefile.inc`` names
them:

- Round 10h, fast corner, functional mode: hold; then round 10's nets are
  routed and antennas repaired at the kit's limits. Round 10's buffers
  speed up the nets that they mend, and in trial r15t, with no hold round
  after round 10, one of them left a model SRAM input 0.076 ns short of
  hold at sign-off's fast corner. A routing round with no change of its
  own still routes the earlier rounds' nets (*Ballina-MPC design review*,
  R38).
- Round 10p, metal patches (``flow/metal_patch.py``): rectangles added to
  a net's own routed wire where the flow's detailed route left a shape
  that the kit's DRC deck refuses and the router does not check. Trial
  r16u's net ``_26968_`` had its Metal2 5 nm beside its vias at one pin,
  which the deck read as M2.b; routing the net again gave the same step
  (probe p42). The script refuses a patch that overlaps none of the net's
  own shapes, reaches past them, or comes within the layer's spacing of
  another net or of a cell with shapes on that layer.
- Round 10d, fast corner, no repair: an ``sg13g2_antennanp`` diode beside
  every SRAM input and beside every gate that an SRAM output drives, then
  their nets are routed and antennas repaired at the kit's limits.
  ``check_antennas`` reads an SRAM's pins from its LEF and passes nets
  that the kit's stricter antenna deck, on the GDS with the SRAM's own
  layout, fails: on release 1.2's layout that deck read
  ``u_core.u_cand[0].u_macro/A_BIST_ADDR[7]`` at 221 on Metal4, against
  200, and a new route moves such faults to other nets. The round comes
  after the last hold repair, since a hold buffer in front of a pin would
  leave its diode on the other side.
- Round 10m, slow corner, functional mode, on round 10d's routed
  extraction: mends only, as round 10. Round 10d routes every net that it
  gives a diode again, and in run r19, with no round after it, 47 SRAM
  input pins then missed their slew limit at the slow corner (up to
  1.225 ns against 0.595). Edits only.
- Round 10n, fast corner, functional mode: hold; then a diode beside each
  SRAM input and each gate that an SRAM drives whose net has none within
  30 um, since round 10m's buffers and this round's delay cells stand in
  front of some pins; then the nets of rounds 10m and 10n are routed and
  antennas repaired at the kit's limits.
- Round 11: reports of the slow corner on that result, in both modes.

Every hold repair keeps a 0.1 ns margin: with 0.05 ns, run r05_eco2 found
-0.019 ns at sign-off's fast corner where the ECO had seen none. Each round
leaves unchanged cells locked while new and resized cells are legalized and
lists the nets whose pins changed or moved. The routing round takes the
earlier rounds' nets off their pins while the incremental global route
starts, so that it gives each of them guides, removes their wires, routes
them (incremental global route, then detailed route), repairs antennas and
puts the fill cells back. The antenna repair routes its nets again without
the round's allowance for congestion, so the guides that it marks
congested are drawn again unmarked before the detailed route, which
otherwise refuses the whole layout (DRT-0352, run r19's round 10d). Hold misses that the repair leaves get delay cells
(``sg13g2_dlygate4sd3_1``) in front of their endpoint, up to four, where the
endpoint's setup slack is at least 1.5 ns. The extraction is read again
before them: ``repair_timing`` leaves placement estimates on nets that it
tried and gave back, and in r09's last routing round it so read
``u_core.u_cand[0].u_macro/A_DIN[12]`` at +0.171 ns, where the extraction
and sign-off gave -0.0002 ns at fast. Rerun on that round's input with the
extraction read again, the mend put a delay cell there (+0.259 ns in the
ECO's view); r10, the first full build with it, passed hold at every
corner (+0.083 ns at fast). Slew and capacitance misses that
``repair_design`` leaves get a strong buffer (``sg13g2_buf_8``) beside the
net's driver, or one (``sg13g2_buf_4``) beside an SRAM input pin whose limit
is missed: ``repair_design`` buffers a net along the straight line between
its pins, while a routed net that meets a macro goes round it. In r07h it
left 95 of 103 slew misses on the routed extraction, among them nets from
the channel above trace SRAMs T0 and T1 to the channel below T2 and T3,
0.3 pF of wire round the pair on an ``sg13g2_a22oi_1``. In round 7 the
mend also takes every pin within the 15% capacitance margin, on the
extraction read again after ``repair_design``: in r10 that round's
``repair_design`` counted 26 nets within the margin and buffered one, and
left ``u_core.u_host_bridge.model_low_word[14]``'s Q at 295.5 fF, 500 um
of wire round the model SRAMs; the wires that round 9 routed beside it
added 8.4 fF, and sign-off read 303.9 fF against 300. Rerun on r10's
input, the mend added 26 buffers (trial r10_eco7); r11, the first full
build with it, has no capacitance miss. Register clock
pins whose slew at the slow corner exceeds 0.15 ns get an ``sg13g2_buf_8``
at the centre of those pins on their leaf net, which then drives only
them (rounds 1 and 7). Sign-off holds clock-pin slew to 150 ps at the
typical corner, and the slow corner's slews were 1.23 times the typical
ones on r08's slowest leaves. In r08 the leaf
``clknet_2_0_0_u_core.u_sample_store.g_fill[6].u_v2_gate.gated_clk``, an
``sg13g2_buf_16`` in the channel between T0 and T1, reached four flops
over 186 fF of routed wire, and two of them saw 177 ps at typical (218 ps
at slow); no other of the 7,225 clock pins saw over 139 ps at typical. In
trial r08_eco7 round 7 buffered two leaves, with six pins over the limit
at slow. The result is the fill stage of
the flow variant ``eco``, whose final report, netlist and GDS the flow then
writes; sign-off judges that variant.

Timing constraints
------------------

Each mode reads its case analysis first and then the clock and interface
file it shares with another mode. Port budgets count from the clock edge at
the chip's pins, as the board sees it, so the pad and tree delays of both
clock and data are inside the timed paths, and hold at the link inputs is
met by delay on the data side.

=======  ==================================  ===================================
Mode     Case analysis                       Clocks and interfaces
=======  ==================================  ===================================
func     ``constraints/func.sdc``            ``constraints/functional.sdc``
bist     ``constraints/bist.sdc``            ``constraints/functional.sdc``
shift    ``constraints/shift.sdc``           ``constraints/test.sdc``
capture  ``constraints/capture.sdc``         ``constraints/test.sdc``
=======  ==================================  ===================================

The flow reads ``constraints/flow.sdc`` and ``constraints/functional.sdc``
joined, with ``scan_en`` left free so that its paths to the scan flops and
clock gates get hold repair against ``clk``, as in the ``shift`` mode. The
crossings' ``set_false_path -hold`` leaves out its paths into the
``adc_clk`` and ``spi_sclk`` registers, so only the ECO's shift-mode rounds
repair their hold. Its setup there has ``set_max_delay 30.0``, the 40 ns
scan period less the tester's 10 ns, so that the slow rounds leave alone
the delay that the shift-mode rounds add.

In the functional modes ``cmd_div`` is a generated clock on the command clock
mux's output and ``cmd_clk`` a generated clock on its port, against which the
command outputs are timed. In the test modes ``cmd_clk`` carries ``clk`` and
is again a clock on its port. The clock muxes' unselected arc is disabled in
each mode, because the mux cell's arcs do not depend on its select.

Every crossing and asynchronous input has ``set_max_delay 8.333
-ignore_clock_latency`` and ``set_false_path -hold``: ``sync``, ``trip``,
``bist_start``, ``rst_n``, the ``leg_id`` strap, the ``alert`` output, the ADC
and SPI crossings into and out of the core, and the two scan links between
asynchronous domains (``cmd_div`` to ``adc_clk`` and ``adc_clk`` to
``spi_sclk``) that the last chain's lockup latches make. The scan inputs are
idle in the functional modes and are given half a core period there. In the
test modes ``sync``, ``trip`` and ``rst_n`` are asynchronous too, with one
core period: the tester changes ``rst_n``, which ``test_mode`` takes past
the reset synchronizers to every flop, only with ``clk`` stopped.

``scan_en`` is held low by case analysis in ``func``, ``bist`` and
``capture``. The ``shift`` mode leaves it free, and it is timed there as a
tester input, 0 to 10 ns after ``clk`` at the pins against the 40 ns
period. Setup and hold of its change after the last shift edge, and after
the capture edge, are then checked at every corner at the scan flops' SCE
pins and the clock gates' test enables, together with the shift paths.

Floorplan
---------

The die is square with 22 pad slots a side. From the die edge inward you find
the 70 um seal-ring offset, the 70 um bond pads, the 180 um pads and a 60 um
margin, so the core's bounding square is the die less 2 x 380 um and the pad
pitch is (die - 640 um) / 22. The core is L-shaped. The lower-right square,
a third of the core width on a side, is the notch for the analog front end
and holds no rows, cells, wires or grid.

The outline is sized for 52% utilization of the L on the routed design,
counting standard cells without fill and decap, plus the macros. Runs r01
to r06 used a 1,975 um core, sized from the first global placement, and
r05's routed design used 54.4% of that L. The outline is now derived from
r05's routed cell area, the frozen netlist's (RTL freeze, commit 8258cae):

===============================================  ================
Quantity                                         Value
===============================================  ================
Macros (six 512x64, one 256x32 at LANES = 1)     0.950 mm2
Standard cells, routed r05 (no fill or decap)    0.933 mm2
L area at 52%                                    3.622 mm2
Core bounding square, sqrt(L x 9 / 8)            2,018.7 um
Chosen core (CORE_SIZE)                          2,019 um
Core on the cell grid (outline.tcl)              2,018.40 x 2,014.74 um
Notch, a third of the core width                 672.80 um
Die, core + 2 x 380 um                           2,779 um (7.72 mm2)
Pad pitch, (die - 640 um) / 22                   97.2 um
===============================================  ================

``flow/outline.tcl`` derives every length from CORE_SIZE: the die, the pad
pitch, the core corners on the 0.48 um site and 3.78 um row grids (the
height is a whole number of rows, so it is 4.3 um short of the width), the
notch, and through them the pad slots, macro positions, channels, reserved
slots and grid offsets. The floorplan check holds a routed design to 52%
within one point, and a placed one within five, since the tree, the
repairs and the ECO stage add 7 to 10 points after global placement.

The standard-cell figure comes from the first global placement with scan
flops not yet in. The trace column (T0 to T3) stands flush with the right
core edge above the notch as two pairs facing shared 140 um channels that
open to the left. The model pair stands flush with the notch's left edge,
70 um above the core's bottom edge so bottom pad routes pass under it. The
candidate table sits on the top edge above its lane, pins down. Every macro
has its pins on one edge, toward the logic that reads it, and each read
register is placed beside those pins.

Bottom slot 14 overlaps the notch by about 50 um. Its pad pin sits 4 um
past the notch edge and is routed west in the core margin, so no route
crosses the notch.

Power grid
----------

A 10 um ring of TopMetal1 and TopMetal2 runs round the L, VDD outside VSS,
closed along the notch by three pairs of ring-width straps on each edge.
The pairs are 3 um apart on TopMetal1 and 5 um apart on TopMetal2, where
the kit's recommended rule TM2.bR wants 5 um beside a line wider than
5 um over a parallel run of more than 50 um.
The core mesh is 5 um straps at a 50 um pitch on both top metals, joined to
the Metal1 cell rails, and each SRAM gets Metal5 straps across its Metal4
supply pins. Five VDD and five VSS pads (Ballina-MPC interface, Pads) feed the
ring, each by a 40 um strap drawn in ``flow/supply_pads.tcl``.

Each supply pad carries the pad ring's core rails across its width. Counted
from the bond pad side, VDD runs on TopMetal1 from 140 to 158 um (and on
TopMetal2 from 141.5 to 156.5 um in the VDD pad) and VSS on TopMetal1 from
160 to 178 um, nearest the core. A strap may cross only the other net's ring
on the other layer, and stops short of the other net's rail:

- VDD pads: TopMetal2 up to 141.5 um, over the pad's TopMetal2 VDD rail. On
  the top and bottom edges it overlaps the ring's TopMetal2 segment; on the
  left and right a via array joins it to the TopMetal1 segment.
- VSS pads on the top and bottom edges: TopMetal1 up to 160 um, over the
  pad's TopMetal1 VSS rail, crossing the VDD ring's TopMetal2 segment, with
  a via array to the VSS ring.
- VSS pads on the left and right edges: TopMetal2 across the VDD ring's
  TopMetal1 segment, with via arrays to the VSS ring and, inside the pad,
  down to the TopMetal1 VSS rail.

Up to r04 every strap ran to 140 um on one layer: on the top and bottom
edges that put six VDD to VSS shorts across the pads' TopMetal1 rails (LVS
and the layout check report them as one), and the left and right VSS straps
reached no VSS shape of their pad.

Test
----

Full scan on four balanced chains, ``scan_in[3:0]`` to ``scan_out[3:0]``.
``scan_out`` is gated by ``test_mode`` so it is constant in ``func``. Every
flop is a rising-edge scan flop, and no chain ends on a synchronizer's first
stage. The flow swaps every flop for its scan twin before the power grid is
built and stitches the chains after global placement, by clock domain in
the order clk, cmd_div, adc_clk, spi_sclk and within each domain in 60 um
bands, so the first three chains hold only clk flops and the last one
changes domain three times, each time through a lockup latch
(``sg13g2_dllrq_1``) clocked like the flop before it.
