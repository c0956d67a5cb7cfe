Ballina-MPC interface
=====================

This document gives what you see at the ports and in the registers of
``ballina_chip``. The behaviour behind it is in *Ballina-MPC specification*.

Ports
-----

=================  ===  =====  ============================================
Port               Dir  Width  Function
=================  ===  =====  ============================================
clk                in   1      Core clock, 120 MHz (25 MHz in scan)
rst_n              in   1      Reset, active low, asynchronous
test_mode          in   1      Scan test mode
scan_en            in   1      Scan shift enable
scan_in            in   4      Scan chain inputs
scan_out           out  4      Scan chain outputs, 0 unless test_mode
bist_start         in   1      Memory BIST start, rising edge, asynchronous
adc_clk            in   1      ADC link clock, 50 MHz
adc_frame          in   1      First word of an ADC frame
adc_data           in   16     ADC link word
cmd_clk            out  1      Forwarded command clock, 60 MHz
cmd_frame          out  1      First beat of module 0
cmd_data           out  14     Command beat
spi_sclk           in   1      SPI clock, up to 20 MHz
spi_cs_n           in   1      SPI chip select, active low
spi_mosi           in   1      SPI data in
spi_miso           out  1      SPI data out
sync               in   1      Half-cycle start, rising edge, asynchronous
trip               in   1      Trip, active high, asynchronous, latched
alert              out  1      Alert, active high
leg_id             in   2      Board strap, read in STATUS
=================  ===  =====  ============================================

Every output drives a 5 pF board load.

ADC link
--------

``adc_data`` and ``adc_frame`` are sampled on the rising edge of
``adc_clk``. A frame is 48 words in consecutive cycles, the first with
``adc_frame`` high. Word 3m is v1 of module m, 3m + 1 its v2 and 3m + 2 its
current i (two's complement). Words after the 48th are ignored until the next
``adc_frame``. An ``adc_frame`` before the 48th word discards the partial
frame, counts in ``FRAME_ERRORS``, sets ``FLAGS.frame_error`` and starts a new
frame. The frame is complete in the core 2 to 4 core cycles after the
``adc_clk`` edge that samples its last word, at every lane count.

Command link
------------

A command is 28 bits::

  bits 8:0    d1
  bits 17:9   d2
  bits 26:18  d3
  bit 27      parity, the XOR of bits 26:0

It is sent as two 14-bit beats on ``cmd_data``, bits 13:0 first and then bits
27:14. A frame is the 16 commands of modules 0 to 15, 32 beats, with
``cmd_frame`` high on the first beat only. Data changes after the rising edge
of ``cmd_clk`` and the modulator samples it on the next rising edge. Between
frames ``cmd_data`` and ``cmd_frame`` are 0. A frame that starts with
``cmd_frame`` while a command is incomplete discards that command.

SPI
---

The target uses SPI mode 0 (clock idle low, data sampled on the rising edge
of ``spi_sclk``). ``spi_miso`` is launched after the rising edge and held for a
full period, and you sample it on the next rising edge. Bits are sent MSB
first. Number the rising edges of a transfer from 1.

=====  =========================  =================================
Edge   Write transfer (48 bits)   Read transfer (56 bits)
=====  =========================  =================================
1      bit 0 of rw (0)            rw (1)
2-16   address[14:0]              address[14:0]
17-48  write data[31:0]           8 dummy bits (edges 17-24)
25-56                             read data[31:0] on spi_miso,
                                  sampled at edges 25 to 56
=====  =========================  =================================

The write is taken by the core after edge 48, the read request after edge 16.
Between two transfers ``spi_cs_n`` must stay high for at least 50 ns. After
``rst_n`` rises, wait 100 ns before the first falling edge of ``spi_cs_n``, and
keep ``spi_sclk`` low while ``rst_n`` is low. ``spi_cs_n`` high resets the bit
counter and output shifter, never a write that has been taken. ``spi_miso`` is
0 outside the read data.

Address map
-----------

Addresses are 15-bit word addresses of 32-bit words.

================  ======================================================
Range             Contents
================  ======================================================
0x0000 - 0x003F   Registers
0x1000 - 0x12FF   Candidate table of lane k (k < LANES) at 0x1000 + k * 0x100 + word
0x2000 - 0x27FF   Model records, 0x2000 + record * 4 + w
0x4000 - 0x4FFF   Trace, 0x4000 + bank * 0x800 + kind * 0x400 +
                  index * 2 + half
================  ======================================================

Model records: ``record`` is ``{module[3:0], bin[4:0]}``. Word w = 0 and 1
are ``u_model0`` bits 31:0 and 63:32, w = 2 and 3 are ``u_model1`` bits 31:0
and 63:32. A write of w = 0 or 2 is staged, and a write of w = 1 or 3 writes
the staged low word and the new high word to the macro. w = 0 and w = 2
share one staging register, so write w = 0 and 1 before w = 2 and 3. Reads
are direct.

Trace: ``bank`` 0 is A and 1 is B, ``kind`` 0 is measured and 1 is predicted,
``index`` is ``{slot[4:0], module[3:0]}`` and ``half`` 0 is bits 31:0.

=========  ==============================================================
Kind       64-bit word
=========  ==============================================================
Measured   bits 15:0 v1, 31:16 v2, 47:32 i, 63:48 HALF_INDEX
Predicted  bits 26:0 command, 31:27 zero, 55:32 key bits 23:0,
           56 infeasible, 57 trip latched, 63:58 zero
=========  ==============================================================

Candidate table words and model records are readable and writable only while
the engine is stopped (``CTRL.run`` clear and no update in progress) and no
BIST runs. Otherwise a write is dropped, a read returns 0 and
``FLAGS.access_refused`` is set. Trace words are read-only. A trace read of the
recording bank waits for an engine write in the same cycle, because the engine
has priority. Writes to unmapped or read-only addresses are ignored, and reads
of unmapped addresses return 0.

Registers
---------

=======  ================  ====  ============================================
Address  Name              Type  Fields
=======  ================  ====  ============================================
0x00     ID                RO    0x42_4D_50_01
0x01     CTRL              RW    0 run, 1 adc_reset, 2 engine_reset,
                                 3 tables_valid
0x02     STATUS            RO    0 update busy, 1 trip latched, 2 trip pin,
                                 3 BIST running, 4 tables valid,
                                 5 engine stopped (CTRL.run clear,
                                 CTRL.engine_reset set or BIST running),
                                 9:8 leg_id
0x03     FLAGS             W1C   0 infeasible, 1 bist_refused,
                                 2 start_refused, 3 access_refused,
                                 4 frame_error, 5 update_overrun,
                                 6 trace_overflow, 7 late, 8 trip
0x04     ALERT_EN          RW    8:0 alert enable per FLAGS bit
0x05     TRIP_CLEAR        WO    0 clears the trip latch if trip is low
0x06     BALANCE           RW    15:0 Q_REF, 23:16 K_BAL
0x07     LIMITS            RW    8:0 STEP_LIMIT, 31:16 DEV_LIMIT
0x08     SAFE_CMD          RW    26:0 safe command
0x09     CAND_SET          RW    1:0 candidate set
0x0A     TRACE_CTRL        RW    0 freeze (WO), 1 release_a (WO),
                                 2 release_b (WO), 12:8 POST_TRIGGER
0x0B     TRACE_STATUS      RO    0 A held, 1 B held, 2 recording bank,
                                 3 stopped, 5:4 cause A, 7:6 cause B (set
                                 at the trigger, 0 after the bank's
                                 release), 31:16 HALF_INDEX of the last
                                 trigger taken
0x0C     BIST_CTRL         WO    0 start
0x0D     BIST_STATUS       RO    0 done, 1 running, 15:8 pass per macro,
                                 23:16 done per macro
0x0E     INFEASIBLE_COUNT  RO    15:0 saturating count
0x0F     INFEASIBLE        RO    15:0 per module, last update
0x10     UPDATE_MAX        RO    15:0 longest update latency, cycles
0x11     UPDATE_LAST       RO    15:0 last update latency, cycles
0x12     HALF_INDEX        RO    15:0 sync edges since reset
0x13     FRAME_ERRORS      RO    15:0 saturating count
0x14     LATE_COUNT        RO    15:0 saturating count
0x15     UPDATE_COUNT      RO    15:0 completed updates
0x20-2F  LAST_CMD[m]       RO    26:0 last command sent for module m
=======  ================  ====  ============================================

Reset values are 0 except ``STEP_LIMIT`` = 16 and ``POST_TRIGGER`` = 4.
Write-only registers (``TRIP_CLEAR``, ``BIST_CTRL`` and the write-only bits of
``TRACE_CTRL``) read 0.
Macro order in ``BIST_STATUS``: ``u_cand[0]`` to ``u_cand[LANES-1]``, then
``u_model0``, ``u_model1`` and ``u_trace0`` to ``u_trace3``. At ``LANES`` = 1
that is bits 0 to 6 of each field, and at ``LANES`` = 3 the ninth macro takes
bits 24 (pass) and 25 (done). Trace causes: 1 host, 2 trip, 3 infeasible. ``alert`` is the OR
of ``FLAGS & ALERT_EN``.

Where requests meet
-------------------

==========================================  ====================================
Requests                                    Outcome
==========================================  ====================================
SPI write to a table during an update       Dropped, FLAGS.access_refused
SPI trace read and engine trace write,      Engine first, the read follows
same cycle
SPI and BIST on one macro                   SPI refused, FLAGS.access_refused
BIST start during an update, or with the    Refused, FLAGS.bist_refused
engine running
BIST start while BIST runs                  Refused, FLAGS.bist_refused
Engine start, a write that sets CTRL.run    Refused, FLAGS.start_refused
from 0 while BIST runs or with
CTRL.tables_valid clear in the same write
A write that keeps CTRL.run set and clears  Taken, no update starts until
CTRL.tables_valid                           tables_valid is set again
Trip during a command stream                Command in flight abandoned, safe
                                            frame started with cmd_frame
Trip freeze while both banks are held       Lost, FLAGS.trace_overflow
Frame complete during an update             Held, the update follows,
                                            FLAGS.update_overrun
Frame complete during a stream only         Held, the update follows, no flag
Update ends while the frame ready at its    The update's frame is discarded,
start is unsent                             the ready frame is sent
sync edge counted in HALF_INDEX one cycle   The ready frame is sent, the
before STATUS update busy falls, or later,  update's frame is discarded
with a frame ready at the update's start
Frame complete with the engine stopped      Dropped, no update follows
Safe frame during an update                 The update's frame is discarded
sync with no ready frame                    Nothing sent, LATE_COUNT
TRIP_CLEAR while trip is high               Ignored
==========================================  ====================================

Pads
----

Slots are numbered 0 to 21 on each side, left to right on the top and bottom
edges and bottom to top on the left and right edges.

======  =====================================================================
Side    Slots
======  =====================================================================
left    0 IOVDD, 1-9 adc_data[0..8], 10 VDD, 11 VSS, 12 adc_clk,
        13 adc_frame, 14-20 adc_data[9..15], 21 IOVSS
top     0 VDD, 1 VSS, 2 IOVDD, 3-9 cmd_data[0..6], 10 VDD, 11 VSS,
        12 cmd_clk, 13 cmd_frame, 14-20 cmd_data[7..13], 21 IOVSS
right   0-3 reserved, 4 IOVDD, 5 IOVSS, 6 IOVDD, 7-9 empty, 10 VDD, 11 VSS,
        12 IOVSS, 13 leg_id[0], 14 leg_id[1], 15 alert, 16 trip, 17 sync,
        18 spi_miso, 19 spi_mosi, 20 spi_cs_n, 21 spi_sclk
bottom  0 scan_in[0], 1 scan_in[1], 2 rst_n, 3 clk, 4 test_mode, 5 scan_en,
        6 scan_in[2], 7 scan_in[3], 8 scan_out[0], 9 scan_out[1], 10 VDD,
        11 VSS, 12 scan_out[2], 13 scan_out[3], 14 bist_start, 15 empty,
        16 IOVDD, 17 IOVSS, 18-21 reserved
======  =====================================================================

Inputs use ``sg13g2_IOPadIn``, ``cmd_clk``, ``cmd_frame`` and ``cmd_data``
use ``sg13g2_IOPadOut16mA`` and the other outputs ``sg13g2_IOPadOut4mA``.
Pad instances are named ``pad_<port>`` and ``pad_<port>_<bit>`` for bus bits,
and supply pads ``pad_<net>_<side>_<slot>`` (for example ``pad_vdd_left_10``).
