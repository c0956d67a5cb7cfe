Ballina-MPC design review
=========================

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through the requirements and the plan. A second review
of the plan added cases R14 to R18, R19 was found while the pad table was
drawn, R20 came from the placement runs, and R21 to R24 from the routed
runs' sign-off and the feed probes of records r04 and r05, R25 and R26 from
records r05 and r06, R27 to R29 from release 1.0's GDS under every deck of
the kit, R30 from the ECO of run r13, R31 and R32 from run r14, R33
from trial r15t, R34 to R37 from a reading of release 1.0's RTL and
constraints against the specification, and R38 and R39 from trial r16u. Each row gives the failing case, its severity, the fix (or the reason for none) and the testbench run
or flow run that covers it. Testbench runs are named by their plusarg
(``test=workload`` and so on).

=====  ========  ==============================================  ==============================================  ==========================================
Id     Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==========================================
R1     high      An absolute coarse grid has about 140 LSB       Coarse offsets are relative to the previous     ``test=window``, ``test=workload``
                 between points, so with a 16 LSB step limit     command and scaled to the window, entry 0 is
                 almost no update finds a coarse point in its    offset zero
                 window
R2     high      Chip select raised 25 ns after the last bit     Chip select resets only the bit counter and     ``test=spi``
                 resets the hand-off register before the core    output shifter, minimum high time and read
                 samples it                                      dummy bits specified
R3     high      MISO launched on the falling edge leaves        MISO launched on the rising edge and held a     func timing at the slow corner,
                 4.75 ns for pad, tree and a 4 mA pad into       full period                                     ``test=spi``
                 5 pF, about 2.1 ns short
R4     high      BIST started mid-update switches every macro    BIST accepted only with the engine stopped      ``test=bist``
                 to its BIST port, and the sender streams        and the sender on safe frames, otherwise
                 commands built from March data                  refused and flagged
R5     high      BIST on eight macros draws about 61 mW, and a   Power window where the lane, the model and      ``test=workload`` window figures,
                 whole-run average undercounts the lanes         trace macros and both links overlap with the    ``test=bist`` as the second workload
                                                                 trace read back, BIST workload as a second
                                                                 power and IR variant
R6     high      Three or four right-edge slots lie above the    Right-edge signal pads take the highest slots,  floorplan check script, global route
                 trace column against nine signal pads           a corridor in the core margin free of vias
R7     medium    A 90 um channel has 428 tracks against about    140 um channels, mask buses tied at the pins    global route congestion map
                 440 nets of a macro pair
R8     medium    0.60 mm2 for 32,000 cells cannot hold 6,000     Outline planned for 0.80 mm2 and re-derived     first synthesis, utilization script
                 to 9,000 scan flops                             from the first synthesis
R9     medium    One broadcast parameter set evaluates up to     2-bit tag and three parameter banks per lane    ``test=models``
                 15 candidates with another module's model
R10    medium    25 full-adder delays per stage cannot close     14 full-adder delays per stage, stage table     placed timing, latency assertion in
                 at the slow corner                              against the 16-cycle bound                      ``prediction_lane``
R11    medium    A soft reset that clears one FIFO pointer       Both pointers cleared together, words           ``test=soft_resets``
                 makes stale words look like a frame             discarded until the next ``adc_frame``
R12    medium    A trip between beats mixes a computed beat      Trip latched asynchronously, frame restarted    ``test=trip``
                 with a safe one, a short trip pulse is          with whole safe commands, freeze latches
                 missed, a trip during readback is lost          cause and index
R13    low       The locked cell ceiling lets synthesis reach    No change. The design is held to its planned    first synthesis count in the README
                 three times the planned size                    size by ``LANES`` and the project's own count
R14    high      After a trip the step limit is applied to a     The previous command is the last one sent,      ``test=trip``
                 command that was never sent, so the modulator   safe commands included, kept through an
                 can jump from the safe command by 150 steps     engine reset. Frames of updates that began
                                                                 before the trip was cleared are discarded
R15    high      A module whose feasible region lies beyond the  With no feasible candidate the module takes     ``test=window``
                 step window keeps its previous command forever  the in-window candidate with the smallest ZVS
                                                                 shortfall, flagged, counted and on alert
R16    medium    The sync input has no function, so commands     A frame is sent at the first sync edge after    ``test=sync``
                 could be applied half a cycle apart             its update ends, the modulator applies it at
                                                                 the next boundary, late updates are counted
R17    medium    The trace stops recording while the host        A completed freeze switches recording to the    ``test=trace``
                 reads the held bank, so two trace macros sit    other bank at once, a second freeze holds that
                 idle in the peak workload                       bank too and stops recording
R18    medium    During BIST a table write is lost silently and  Tables marked invalid at BIST start, engine     ``test=bist``
                 an engine start runs on March data              starts and SPI memory accesses refused and
                                                                 flagged, sender held on safe frames
R19    low       Bottom slot 14 overlaps the notch by about      The pad's pin sits at its centre, 4 um past     floorplan check script
                 50 um, yet 13 signals must fit left of the      the notch edge, and is routed west in the core
                 notch beside the mid-edge supply pair           margin to the L
R20    medium    The setup stage multiplies straight from the    The setup stage registers the multiplier's      placed timing of the next run;
                 sample store's 16:1 read mux behind the         operands and loads its bank one step later      ``test=models``
                 balance unit's select, -0.545 ns placed (r03)
R21    high      Supply pad feeds drawn on one layer to 140 um   Each strap stops on its own rail: VDD on        shorts and LVS of sign-off; feed
                 into the pad cross the pad's other core rail,   TopMetal2 to 141.5 um, VSS on TopMetal1 to      probes of records r04 and r05
                 six VDD to VSS shorts (r03, r04)                160 um or TopMetal2 with a via to the rail
R22    medium    Feeds cross the other net's mesh straps in the  Straps of at most 30 um in windows 3 um clear   DRC of sign-off (Slt.c, TV2.a,
                 ring band; 40 um straps need slits; their via   of the other net's shapes, via arrays placed    TV2.b); feed probe of record r05
                 arrays merge with the mesh's ring vias          around the mesh's vias
R23    medium    Clock leaves of up to 850 um along SRAM edges   Sinks over 250 um from their driver get a       clock slew of sign-off
                 give 658 ps of clock slew at typical (r03)      buffer, fed by a chain at most 250 um apart
R24    medium    In the test modes sync, trip, rst_n and leg_id  The same one-core-period bound as in the        sdc, constrained and slack of
                 were timed against clk at the pins, which asks  functional modes; the tester changes rst_n      sign-off in shift and capture
                 the tree's 3 ns insertion on the data side      only with clk stopped
R25    high      Trace SRAMs T1 and T2 stand 0.18 um apart,      T1 stands 1.8 um clear of T2, the NWell         DRC of sign-off (next full run); floorplan
                 so their Metal4 supply pins and NWells face     space; the floorplan check wants at least       check macros:back_to_back, which fails r05
                 across the seam (136 M4.b, 960 NW.b1, r05)      that between the back-to-back macros
R26    medium    ECO nets of an earlier session, marked by one   The routing round detaches those nets while     the route probe of record r06; r05 ECO
                 pin off and on, got no global-route guides;     the incremental route starts; box guides        routed 701 nets to 0 violations
                 box guides crossed the SRAMs (r05 ECO)          only under 20 um, else the round stops
R27    medium    At a 1.86 um seam, sign-off's black-box layout  T1 stands 3.54 um clear of T2, over the 3 um    wells part on the grid stage: 516 NW.b1
                 of T1 and T2 keeps each macro's 260 array       reach, under one row; the floorplan check's     before, 0 after (runs/r13_nwell_cause.txt);
                 NWell columns, untapped, and the wells rules    macros:back_to_back wants over 3 um and fails   kit's wells rules on r12's real GDS: 0;
                 read 516 NW.b1 markers (r06 to r12); the real   the 1.86 um seam, also in the floorplan fault   make drc-every on the release 1.1 GDS
                 layout has none
R28    medium    Fill bars that fill_region placed from a new    Footprints and fill region widened by half the  the script's read-back check on r12's
                 origin were kept only from overlapping: 38      filler space, units pushed out of the free      sealed GDS (0 pairs, was 38 markers);
                 filler-space markers, 0.24 to 0.38 um apart     area removed; the script reads its result back  kit's extra part 5 on the release 1.1
                 against 0.42 (M2Fil.b, M3Fil.b, M4Fil.b, r12)   and fails on any pair under 0.42 um             GDS (make drc-every)
R29    low       The kit's stricter antenna deck marks three     The ECO's first routing round (its fifth        the kit's stricter antenna deck on the
                 gates at 200.2 to 205.2 against 200 (r11,       round) repairs at 90% of each cumulative limit  release 1.1 GDS (records r13 and r14)
                 r12); the flow's check read the clock gate at   (the flow's margin reaches partial ratios
                 198.97                                          only) and restores the limits before writing
R30    high      On r13's placement an o21ai_1, the kit's only   The ECO's slow rounds buffer each stage slower  probe p20 (runs/r14_stage_mend.txt): the
                 size, drove 138 fF round model SRAM M1 at       than 0.8 ns on a path within the setup margin   seventh round's inputs went from -0.67 ns
                 1.60 ns; repair_timing buffered such wires in   with an sg13g2_buf_16 beside its driver, and    to +0.415 ns on estimates; the ECO's
                 chains on estimates (33 in series), and the     take out chains of more than four new buffers   reports and sign-off of run r14
                 ECO ended 2.18 ns short at slow (r13)
R31    high      The ECO's seventh round put sg13g2_buf_1        A slow round after round 9 buffers, on the      trial r14e: electrical 37 of 37; its hold
                 fanout buffers on long nets between the trace   routed extraction, pins over or within 15% of   miss at fast (-0.035 ns, three delay
                 SRAMs that were first routed in round 9, after  their capacitance and slew limits and slow      cells buffered) led to trial r14f, which
                 the last slow repair: 325.1 fF against 300      stages of paths within the setup margin, hold   leaves delay cells alone (records r14
                 (electrical FAIL) and 1.11 ns on the worst      delay cells left alone, and routes them         and runs table)
                 setup path (+0.112 ns, r14)
R32    medium    The clk registers under the engine_i clock      ECO rounds 1 and 4 buffer each clock sink       probe p30 and trial r15t
                 gate above T0 arrive at 2.791 ns at typical,    whose wire takes over 0.4 ns at slow with a     (runs/r15_clock_wire.txt): clock report
                 0.807 ns after the earliest, against the        chain of sg13g2_buf_8 no more than 250 um       0.762 ns at typical; trial r15u
                 plan's 0.8 ns (r14): clkbuf_2_3_1's routed      apart, clear of the macros (dfeba67)
                 wires across T0 take 0.45 to 0.52 ns at slow,
                 estimated at 0.15 to 0.18 ns by the tree stage
R33    high      The last slow round mended nets after the       Round 10 only edits; a fast round 10h           trial r15u: sign-off's slack group
                 last hold repair and routed them: a slew        repairs hold and routes round 10's nets with    (runs/r15_clock_wire.txt)
                 buffer on host_model_din[8] left A_DIN[8] of    its own (e1395c7)
                 model SRAM M1 0.076 ns short of hold at fast
                 (trial r15t)
R34    high      A stream during an update changed the           An update's window is centred on the frame      ``test=streams``, ``test=workload``,
                 previous commands that the setup stage read     ready at its start, or on the previous          ``test=sync`` and the step-rule monitor
                 live, and a ready frame could stream before     commands when none is ready; a safe frame       in every run
                 the update's own frame: 31 steps after (271,    discards the update, and an update's frame
                 271, 271) against a limit of 16                 never replaces an unsent ready frame
R35    medium    A frame that completed while the engine was     The sample store holds a frame only while the   ``test=bist`` (frames while stopped and
                 stopped started an update at the restart, and   engine runs (run, tables valid, no engine       before a BIST run)
                 after BIST UPDATE_MAX read 35,819 cycles        reset, no BIST)
R36    medium    sync or bist_start high as rst_n rises was      Each detector counts an edge only after a       ``test=resets``
                 taken as a rising edge: a safe frame,           sampled low level has passed its synchronizer
                 HALF_INDEX 1, or a BIST run with no edge
R37    medium    Every sign-off mode held scan_en by case        The shift mode leaves scan_en free, timed       sign-off's shift mode at every corner
                 analysis, so its switch between shift and       0 to 10 ns after clk against the 40 ns scan     (trial r16u)
                 capture was timed nowhere                       clock; the flow gives it the 30 ns that shift
                                                                 leaves, so the slow rounds keep the hold
                                                                 delay of the shift-mode rounds
R38    high      The ECO's round 10h found no hold to repair     A routing round leaves early only when no       trial r16u: sign-off's antenna group
                 and left before routing round 10's nets, which  earlier round's net waits for it (c4a85be)
                 kept their old wires: net17566 read 722.92
                 against 200 at Metal5 (trial r16u)
R39    medium    The flow's detailed route ran net _26968_'s     The ECO adds a rectangle to the net's own       sign-off's drc group (run r18); the
                 Metal2 5 nm beside its Via1 and Via2 at pin     Metal2 that fills the step (metal patch after   patch script refuses seven bad patches
                 _68751_/A2, a step that the kit's deck reads    round 10h); routing the net again gave the      (``make metal-patch-fault``)
                 as M2.b at (795.36, 1137.11), while the router  same step (probe p42)
                 reported 0 violations (trial r16u)
=====  ========  ==============================================  ==============================================  ==========================================
