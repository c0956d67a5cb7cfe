Ballina-MPC integration notes
=============================

Ballina-MPC is the controller die for one phase leg of a solid-state
transformer. It takes the port voltages and transformer currents of sixteen
dual-active-bridge modules over the ADC link, and every half-cycle sends one
command per module to the modulator over the command link. A host loads its
tables and reads its trace over SPI. The ports and registers are specified in
*Ballina-MPC interface*, and the behaviour behind them in *Ballina-MPC
specification*.

Pads and board loads
--------------------

*Ballina-MPC pad list* gives every slot of the ring with its pad cell, net,
direction, drive, board load and centre in die coordinates. The ring holds
56 signal pads, five VDD and VSS pairs for the core and ten I/O supply pads.
The core supply pairs sit in the middle of each edge, and the fifth pair at
the left end of the top edge.

=============================  =========================  =====  ===========================
Pads                           Cell                       Drive  Board
=============================  =========================  =====  ===========================
Every input                    ``sg13g2_IOPadIn``                Driven as by ``sg13g2_buf_4``
cmd_clk, cmd_frame, cmd_data   ``sg13g2_IOPadOut16mA``    16 mA  5 pF load
spi_miso, alert, scan_out      ``sg13g2_IOPadOut4mA``     4 mA   5 pF load
=============================  =========================  =====  ===========================

Timing is closed with a 5 pF load on every output in every mode. The output
pads' own Liberty limits stop below that load, so the constraints hold the
pad pins to at most 6 pF and 10 ns of transition instead. A board that puts
more than 6 pF on an output needs a new timing run. Signals swing between
IOVSS and IOVDD, and their input thresholds and output levels are those of
the kit's I/O cells (IHP SG13G2 I/O library datasheets).

The hand-off's Liberty model of each corner (``make views``) is written from
the functional constraints with the sign-off parasitics of that corner, but
without the board driving cell: its input arcs start at the pad pin, and its
output arcs are tables over the load from 1 to 10 pF, so the board's own
drivers and loads are applied to it at integration.

``leg_id[1:0]`` is a board strap. Tie it to a fixed level, because it is
only read back in ``STATUS`` and is not timed as a changing input.
``alert`` is an asynchronous output, high while any enabled flag is set.

Static IR drop was judged on the die alone, with the ten core supply pads as
its sources. The drop in bond wires, package and board comes on top of it.

Clocks
------

Every budget below counts from the clock edge at the chip's pins.

=========  ==================  ===============================================
Clock      Frequency           Board timing at the pins
=========  ==================  ===============================================
clk        120 MHz, 25 MHz in  Core clock. The asynchronous inputs have no
           shift and capture   timing relation to it.
adc_clk    50 MHz              ``adc_data`` and ``adc_frame`` change between
                               0 and 9 ns after a rising edge and are sampled
                               on the next rising edge.
spi_sclk   up to 20 MHz        ``spi_mosi`` and ``spi_cs_n`` change between 0
                               and 20 ns after a rising edge. ``spi_miso`` is
                               valid from 20 ns before the next rising edge
                               until that edge.
cmd_clk    60 MHz (output)     ``cmd_data`` and ``cmd_frame`` are valid from
                               7 ns before a rising edge of ``cmd_clk`` until
                               that edge, for the modulator to sample.
=========  ==================  ===============================================

``adc_clk`` and ``spi_sclk`` are asynchronous to ``clk``, and ``cmd_clk`` is
``clk`` divided by two inside the die. ``spi_sclk`` runs only while
``spi_cs_n`` is low and idles low (SPI mode 0). The timing constraints allow
250 ps of setup uncertainty and 50 ps of hold uncertainty on every clock, and
the board's clock jitter must fit within them.

``sync``, ``trip``, ``bist_start`` and ``rst_n`` are asynchronous inputs.
``trip`` sets its latch directly, so a pulse of any width is caught. ``sync``
and ``bist_start`` pass two-flop synchronizers on ``clk``, so keep each of
their levels for longer than one ``clk`` period.

Resets
------

=====================  ===============  ==========================================
Reset                  Minimum          What it resets
=====================  ===============  ==========================================
``rst_n`` low          100 ns           Every domain. It is asserted at once and
                                        released through a two-stage synchronizer
                                        in ``clk``, ``adc_clk`` and the command
                                        clock.
``spi_cs_n`` high      50 ns            The SPI bit counter and output shifter
                                        only, never a write that has been taken.
``CTRL.adc_reset``     2.4 us, from     The ADC receiver, both FIFO pointers and
                       one SPI write    the partial frame. Words are discarded
                       to the next      until the next ``adc_frame``.
``CTRL.engine_reset``  2.4 us, from     Balancing, setup, the lanes, selector and
                       one SPI write    sequencer, the sender's frame buffers,
                       to the next      both ADC FIFO pointers and a held frame.
                                        Previous commands, registers and the
                                        trace are kept.
=====================  ===============  ==========================================

The 100 ns of ``rst_n`` covers three periods of ``adc_clk``, the slowest
running clock. Each domain leaves reset on the second rising edge of its own
clock after ``rst_n`` rises and acts from the third, so an ``adc_frame`` on
the third ``adc_clk`` edge after ``rst_n`` rises is the first that the
receiver takes. ``clk`` and ``adc_clk`` must be running for the release to
complete. The SPI domain has no free-running clock and takes
``rst_n`` directly. Keep ``spi_sclk`` low while ``rst_n`` is low, and wait
100 ns after ``rst_n`` rises before the first falling edge of ``spi_cs_n``.
A soft reset lasts from the SPI write that sets its bit to the one that
clears it, which is at least one 48-bit transfer at 20 MHz. No port accepts
a transfer while the logic behind it is in reset (*Ballina-MPC
specification*, Resets).

In shift and capture, ``test_mode`` bypasses the reset synchronizers and
``rst_n`` drives every flop's reset directly. Change it there only while
``clk`` is stopped.

Power-up
--------

The design itself sets no order between VDD and IOVDD. Take any order that
the I/O cells need from the IHP SG13G2 I/O library documentation. Timing is
signed off with VDD from 1.08 to 1.32 V and IOVDD from 3.0 to 3.6 V, the
corners of the sign-off configuration.

1. Hold ``rst_n`` low and ``spi_sclk`` low, with ``spi_cs_n`` high,
   ``test_mode`` low, ``scan_en`` low and ``bist_start`` low, while both
   supplies come up.
2. Start ``clk`` and ``adc_clk`` once the supplies are stable.
3. Keep ``rst_n`` low for at least 100 ns more, then raise it.
4. Wait 100 ns before the first SPI transfer.
5. Write the registers, load the candidate tables and the model records,
   and set ``CTRL.tables_valid``. Then set ``CTRL.run``.

Until ``CTRL.run`` is set the engine is stopped, and the sender streams a
safe frame of ``SAFE_CMD`` at every rising edge of ``sync``. A ``sync`` that
is high as ``rst_n`` rises is not an edge, so the first safe frame follows
its next rise. ``SAFE_CMD``
resets to 0, so write the board's safe command before the modulator starts
sending ``sync``. If ``trip`` is high it is latched, and you clear it with
``TRIP_CLEAR`` once the pin is low.

Scan test
---------

The die has full scan on four chains, ``scan_in[k]`` to ``scan_out[k]`` on
dedicated pads, shifted at 25 MHz (a 40 ns period on ``clk``). ``test_mode``
high passes ``clk`` to every domain through its clock multiplexer, bypasses
the command clock divider and bypasses the reset synchronizers. The
``scan_out`` pads are held at 0 while ``test_mode`` is low.

=======  =========  =======  ==========
Mode     test_mode  scan_en  bist_start
=======  =========  =======  ==========
shift    1          1        0
capture  1          0        0
=======  =========  =======  ==========

Apply the tester inputs (every input except ``clk``, ``rst_n``, ``sync``,
``trip`` and ``leg_id``, ``scan_en`` included) between 0 and 10 ns after a
rising edge of ``clk`` at the pins. The outputs (``scan_out``,
``cmd_data``, ``cmd_frame``, ``spi_miso`` and ``alert``) are valid in the
last 10 ns of each cycle, so strobe them there. In both modes ``cmd_clk``
carries ``clk``.

1. With ``clk``, ``adc_clk`` and ``spi_sclk`` stopped low, set
   ``test_mode`` high and ``bist_start`` low, hold ``spi_cs_n`` high and
   ``spi_mosi`` low, and raise ``rst_n``.
2. Set ``scan_en`` high and clock ``clk`` once per flop of the longest chain
   to shift a pattern in.
3. Set ``scan_en`` low and give the capture pulses on ``clk``. In capture the
   logic works as in function, ``adc_data`` and ``adc_frame`` are sampled on
   ``clk``, and the sender sends one beat per cycle.
4. Set ``scan_en`` high again and shift the result out while the next
   pattern shifts in.

The flow stitches the chains after global placement, balanced to within two
flops, so their lengths belong to each layout. In run r09 they held 1,781
to 1,782 flops (*r09: make signoff from a clean checkout, with the ECO's
clock-pin slew mend, capacitance margin and second shift-mode hold round*,
The project's own checks). The floorplan check prints the four lengths of any database in
its ``scan:chains`` line.

Change ``test_mode`` only while ``clk``, ``adc_clk`` and ``spi_sclk`` are
stopped low and the links are idle. The change keeps every register and
table, so you can load the tables over SPI in function and then run updates
in capture.

Memory BIST
-----------

BIST runs March C- on every SRAM macro in parallel, at speed on ``clk``,
through each macro's own BIST port. You can start it in two ways:

- Over SPI, by writing 1 to ``BIST_CTRL.start``.
- From the tester, by a rising edge of ``bist_start``. Hold the pad high
  until the run has finished, as the bist timing mode assumes. A pad that
  is already high as ``rst_n`` rises starts nothing, so take it low after
  the reset and raise it then.

Either start is accepted only while ``STATUS`` bit 5 (engine stopped) is
set, no update is in progress and the sender is on safe frames. Otherwise it is refused and sets ``FLAGS.bist_refused``.
A run takes 10 operations per word of the largest macro, 5,120 for a
512x64 (*Ballina-MPC specification*, Memory BIST). Poll ``BIST_STATUS``
over SPI for done and for the pass bit of each macro, in the macro order
that *Ballina-MPC interface*, Registers gives. The result is read over SPI
for both kinds of start.

While BIST runs, the sender sends safe frames, ``CTRL.run`` cannot be set
and SPI accesses to the macros are refused. A run clears
``CTRL.tables_valid``, so reload the candidate tables and model records and
set it again before you restart the engine.

Analog front end keep-out
-------------------------

The lower-right corner of the core is a square notch left for the analog
front end. Its side is a third of the core width (672.8 um), rounded
outward to the cell grid. With the 2,019 um core of the current outline,
the notch and the core margin beside it form the keep-out below, in die
coordinates. The figures follow from the outline (*Ballina-MPC
specification*, Floorplan) and change with it.

=======================  ===========================
Area                     Extent (um)
=======================  ===========================
Notch                    x 1,725.60 to 2,398.56,
                         y 381.78 to 1,054.62
Keep-out to the pads     x 1,725.60 to 2,459.00,
                         y 320.00 to 1,054.62
=======================  ===========================

The keep-out holds no rows, cells, wires or supply grid on any routing layer,
and the core's supply ring is closed along the notch's edges. Signal routes
are also kept out of the pad ring from bottom slot 15 to the lower-right
corner and on the right edge up to the notch's top. Bottom slots 18 to 21
and right slots 0 to 3 face the notch and are reserved. In this layout they
hold I/O filler only, and nothing in the die connects to them. The supply
and signal connections of the analog front end are not part of this design.

Open items
----------

The design is not yet signed off. Each target that the sign-off run has not
met is listed, with its figure and cause, under Open items on the project's
front page (*Ballina-MPC*, Open items), and the measured figures stand in
its table of targets and results. Power and timing figures that depend on
the SRAM macros are estimates, because the kit's SRAM models are abstract.
Use the figures of the release that you integrate, from its sign-off
report, rather than those of an earlier run.

Release 1.2 is commit 9c448f7, built by run r18 (*r18: release 1.2 (make
signoff from a clean checkout of 9c448f7)*). Its sign-off ended SIGNOFF
OPEN: no check failed, and the one item open is a fault of the sign-off
command, whose routing layer limit counts the bond pads' TopMetal2 ports.
The project's floorplan check stands in for it and finds no signal wire
above Metal5. The release run, which admits no open item, was not made.
Setup and hold pass in every mode and corner, and there is no slew,
capacitance or fanout miss, so a tester may change ``adc_data`` at the
``clk`` edge at the pins, as the specification's tester timing gives. The
worst hold at the fast corner is +0.094 ns, from pin ``adc_data[4]`` to the
ADC receiver's input register. Every DRC deck of the kit, its extra rules
included, finds nothing on the release GDS but the 906 Pad.fR markers
inside the bond pads, which sign-off does not count (probe p44).
Two faults of the release GDS are not shown by sign-off: one SRAM input
gate of the candidate table reads 221 against the antenna limit of 200 in
the kit's stricter antenna deck, and the core ring's TopMetal2 pairs break
the kit's recommended 5 um space beside wide lines (TM2.bR) in five places.
Both are listed on the front page (*Ballina-MPC*, Open items). The flow
after release 1.2 mends them: run r20, a full sign-off from a clean
checkout of that flow, has no marker of either, and ends SIGNOFF OPEN on
the same 'tool:' row (*Ballina-MPC*, Layout after release 1.2).

Release 1.0's GDS (commit 6fb1c4b) keeps 38 places where fill shapes on
Metal2 to Metal4 are closer than the 0.42 um filler space of the kit's
maximum rule set.
