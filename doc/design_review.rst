Design review
=============

Each row is a fault found by working concrete cases through the plan and recomputing its
budgets, or by reading a routed chip and its sign-off run, with its fix and the test or run that
must show the fix holds. Rows R1 to R12 come from the first review of the architecture, rows S1 to
S6 from a second reading of the plan and the requirements, rows C1 to C10 from a reading of the
first routed chip and its sign-off run, rows C11 to C16 from the closure rebuild and the
release runs, rows F1 to F3 from simulation of release 1.0.1's RTL against the requirements, and rows F4
to F7 from the same simulation of the RTL with those repairs. Rows C1 to C10 are the findings of the closure work, in its order. Each row names the
test or run that covers it; the complete sign-off of the release build, run release_2 (runs,
"Second release run"), ends SIGNOFF PASS with every project script passing, and its figures are
quoted where a row measures something. A row whose test has not run yet says so in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Upright SRAMs turn their Metal4 supply lines (2.81 um wide at 5.62 um pitch) horizontal,
       parallel to Metal5, so Metal5 straps laid across them would touch none of them and no
       macro supply pin would reach the grid.
     - serious
     - On the upright SRAMs, Metal5 straps run along the supply lines and are crossed by
       TopMetal1. The SRAMs that lie along the north and south edges have vertical supply lines,
       which Metal5 straps cross. No signal crosses an SRAM.
     - check_power_grid in the grid and placement stages, which fails on an unconnected SRAM
       supply pin, and the floorplan check of macro orientation (both in CI). Sign-off
       ``macros`` and ``grid`` pass on the routed database (runs, "Sign-off of the first routed
       chip").
   * - R2
     - A deliberate SRAM clock advance of 0.3 to 0.4 ns, the tree's own spread and 5% OCV on
       3 ns of tree add up to 0.8 to 1.0 ns, over the 0.6 ns skew limit that includes the SRAM
       clock pins.
     - serious
     - SRAM clock pins are balanced with the registers. Delay cells (about 1 ns on each of
       about 600 SRAM inputs) close the 1.05 ns hold of ``A_DIN`` at the slow corner.
     - Skew and hold-buffer area scripts (``make check-tree``): on the routed parasitics of the
       first routed chip 0.685 ns, over the limit, which row C4 fixes; in release_2 0.468 ns
       for clk_core with the SRAM clock pins and 2.39% hold cells. Sign-off ``slack`` in
       release_2: hold +0.0006 ns, into an SRAM data pin at the fast corner.
   * - R3
     - With the divider on the balanced tree, ``clk_half`` reached the east registers 4.0 to
       4.5 ns after its pad, over the 3.5 ns insertion limit.
     - moderate
     - Superseded by S5: ``clk_half`` is a clock gate high in the clk_core tree, so its sinks
       sit at the same depth as every other clk_core sink.
     - Insertion-delay script (``make check-tree``): 2.812 ns for clk_core on the routed
       parasitics of release_2, against 3.5 ns.
   * - R4
     - No output cell accepts 10 pF under its Liberty limit (16 mA cell 2.1 pF at the slow
       corner), so a stronger cell alone does not solve the load.
     - minor
     - 16 mA cells. Their outside pins are listed under ``[[timing.macro_pin]]`` in the sign-off
       configuration and held to the range of their tables.
     - Sign-off ``electrical`` in release_2: 19 of 19 items pass, the output pads under
       ``[[timing.macro_pin]]``.
   * - R5
     - A head-switch test of \|T(n+1) − T(n) − nominal\| flags only the line holding the jump,
       and at 1% tape speed error every line is 18 samples off nominal, so no threshold works.
     - serious
     - The test uses the second difference \|T(n+1) − 2T(n) + T(n−1)\|, which is zero for a
       steady speed error and flags both lines whose fit spans a jump.
     - Bench run ``head_switch``: head switches at the nominal rate, +1% and −1%, against the
       model.
   * - R6
     - A ring read answered at the same ``cfg_load`` reached the segment three ``cfg_clk`` edges
       late, after the host had started shifting, so the host read back its own command.
     - moderate
     - The response to a command is loaded into the segment at the next ``cfg_load`` and shifts
       out in the following transfer.
     - Bench run ``ring``: back-to-back reads and writes.
   * - R7
     - An ``out_clk`` register that toggled by itself took a phase against ``clk_half`` that
       depended on reset release, and the wrong phase missed the receiver's setup by 3.4 ns.
     - moderate
     - Superseded by S2: ``out_clk`` samples the toggle ``half_phase`` that also enables the
       ``clk_half`` gate, so the phase is fixed by construction.
     - Bench: ``out_clk`` phase assertion in every run, including after ``core_reset``.
   * - R8
     - If ``cfg_load`` were ignored during ``core_reset``, the write that clears the bit would be
       dropped and only ``rst_n`` could recover the chip.
     - serious
     - Register file, ring and both ends of the handshake are reset by ``rst_n`` alone.
     - Bench runs ``core_reset`` and ``adc_reset``: ring accesses during the reset and in the
       first cycle after it.
   * - R9
     - A dropout over a sync edge left no reference, so waiting for the next sync put line n's
       start 3,890 samples back against a 3,072-sample store. Half-line pulses and lines without
       burst did the same every field.
     - serious
     - Edges are accepted only in a window around T̂ = 2T(n) − T(n−1) and only without a dropout
       flag, burst only when its window is clean. Otherwise T̂ is issued, marked predicted, and
       the line is linear.
     - Bench runs ``dropout`` (dropout over a sync edge and across a line boundary) and
       ``vertical``, against the model.
   * - R10
     - ``adc_reset`` or ``core_reset`` alone reset one FIFO pointer only, so the read side saw 7
       entries in a 4-entry FIFO, and a Gray pointer jumped two bits.
     - moderate
     - Both pointers are reset by either bit or ``rst_n``, each side released by its own
       synchronizer, and each channel restarts acquisition.
     - Bench runs ``core_reset`` and ``adc_reset`` in mid-traffic, with a FIFO transfer in the
       first cycles after release.
   * - R11
     - In the two lines after a reset the replacement store held power-up data or lines of
       unknown age, so a dropout there was filled with random or hue-inverted samples.
     - moderate
     - Each line slot has a valid bit and a line-number tag. A substitution from a slot that is
       not valid for line n − 2 passes the sample through and flags it unrepaired.
     - Bench runs ``core_reset``, ``adc_reset`` and ``reset_pad``: dropouts in the first lines
       after release. Gate-level simulation of the final netlist from random memory contents
       (sign-off ``gatesim``) passes.
   * - R12
     - The plan named only two crossings and left out ``adc_reset`` into the clk_adc domain.
     - minor
     - Every crossing is listed with its scheme and a bound of at most 8.5 ns.
     - Sign-off ``crossings`` and ``constrained`` (the early run judges the bounds).
   * - S1
     - Once a sync edge fell outside the window (an edit, a large head switch), every later
       T̂ kept the old phase, so the channel never relocked. A start on a half-line pulse in the
       vertical interval stayed half a line out.
     - serious
     - After a fourth predicted line in a row the channel restarts acquisition with an open
       window. The second reference of an acquisition must fall one nominal line after the
       first, which rejects half-line pulses once the vertical interval ends.
     - Bench run ``head_switch`` (channel 3, a jump wider than the window) and ``vertical``
       (a start inside the vertical interval).
   * - S2
     - An ``out_clk`` register sampling the divider output directly rose 0.5, not 1.5, core
       periods after the data, leaving 4.26 ns against the 7.7 ns setup. STA with the declared
       waveform and zero-delay simulation both missed it.
     - serious
     - ``clk_half`` rises on the clk_core edge after a cycle with ``half_phase`` = 1, and the
       falling-edge ``out_clk`` register samples ``half_phase`` itself, so it rises 1.5 periods
       after ``clk_half``. The generated clocks are declared from that logic.
     - Bench: assertion of 1.5 clk_core periods from data change to ``out_clk`` rise in every
       run.
   * - S3
     - A linear profile with a fixed slope choice (own interval or the previous one) spans the
       head-switch jump on one of the two flagged lines, 40 samples off by the line's end.
     - serious
     - A flagged line takes the interval, previous or own, that is closer to the last quadratic
       line's interval, which is the side of the jump that holds the true line period.
     - Bench run ``head_switch`` against the model, with the model's hue check on both flagged
       lines.
   * - S4
     - ``adc_reset`` alone did not clear the replacement valid bits, so after an odd gap a
       dropout was filled from a line of opposite chroma phase and marked as a normal
       substitution.
     - moderate
     - ``adc_reset`` also holds the datapath, and every restart of a channel's acquisition
       clears its valid bits. Slots also carry line-number tags.
     - Bench run ``adc_reset``: a reset of an odd number of lines with dropouts in the first two
       lines after release.
   * - S5
     - A divider clocked from the root ahead of the balanced tree is itself a clk_core sink
       about 1.1 ns earlier than the leaves, against the 0.6 ns skew limit.
     - moderate
     - The toggle ``half_phase`` sits on the balanced tree and enables a clock gate high in the
       tree that makes ``clk_half``.
     - Skew and insertion scripts (``make check-tree``): the ``clk_half`` sinks lie inside the
       clk_core spread, 0.468 ns on the routed parasitics of release_2.
   * - S6
     - Coefficients written during ``core_reset`` were acknowledged by the ring but lost,
       because the coefficient bank sat in the held datapath.
     - serious
     - The coefficient bank and its write path are reset by ``rst_n`` alone. Coefficients
       survive ``core_reset`` and can be written during it.
     - Bench run ``core_reset``: coefficients written during the reset take effect after it.
   * - C1
     - The plan sized the die for 53% at the end of the flow from the routed cell area, 7% more
       area than the requirement's 53% at the floorplan, and the floorplan stage resized the core
       from each synthesis, so a constraints change could move the die.
     - moderate
     - The outline of RTL freeze is kept (core 1,955.52 × 1,958.04 um, die 2,716 × 2,722 um) and
       the floorplan takes it as fixed settings (plan, "RTL freeze").
     - Floorplan check, item outline, in CI, which fails on a die one site wider
       (``make check-faults``). Sign-off goal ``die_area_um2`` in release_2: 7,392,952 um².
   * - C2
     - The README and plan quoted 32,672 logic cells from a separate Yosys run, while the flow's
       netlist held 54,069 cells.
     - minor
     - The plan quotes the sign-off run's synth_cells and logic_cells and takes the measured size
       as the planned one (plan, "Resampler").
     - Sign-off figures synth_cells and logic_cells, 54,069 and 41,402 (runs, "Closure
       rebuild"), the same in release_2.
   * - C3
     - The port budgets counted from the mean clock arrival at the registers, not from the clock
       pin, which hid the ADC and ring input hold and every shift-mode input hold.
     - serious
     - Every port delay uses ``-clock`` at the pin. The shift mode is repaired in a session of its
       own, which puts delay cells on the ADC, ring and scan inputs, and the ADC capture registers
       are placed at their pads. In test mode ``rst_n`` is bounded by ``set_max_delay`` and its
       removal rests on the rule of the interface, "Scan and test".
     - Sign-off ``sdc`` and ``constrained`` pass (runs, "Closure rebuild"), and the early run in
       CI. Sign-off ``slack`` in release_2 passes in both modes at both corners, and its
       port-register skew on clk_adc is 0.397 ns against 1.048; the board figures are in the
       pinout, "Board timing".
   * - C4
     - The clk_core skew on the routed parasitics was 0.685 ns, from an SRAM clock pin at
       1.978 ns to a register behind a clock gate at 2.662 ns. The tree is balanced on placement
       estimates, and routing slows the register branches more than the SRAM branches.
     - serious
     - The ECO stage raises each SRAM clock pin to the latest register less 0.45 ns on the
       extracted parasitics, never above the registers that capture its read data less 0.06 ns.
     - ``make check-tree`` on the final database with the ECO stage's SPEF: 1.004 ns on the
       closure rebuild, because the ECO step's cells went 400 um from the tree buffer they fed
       (runs, "Closure rebuild"); 0.438 ns after the fix, which passes (runs, "First release
       run"), and 0.468 ns in release_2, whose sign-off ``slack`` shows setup out of the SRAMs
       and hold into them met in the same run (setup +0.199 ns, hold +0.0006 ns).
   * - C5
     - Eight SRAM outputs drove over 64 fF and one SRAM input saw a 0.717 ns slew, because the
       first register or driver sat far from the macro pin.
     - moderate
     - Placement pulls the cells on every SRAM data pin to the pin, repair keeps a 20% margin,
       and the ECO stage buffers any pin still over its limit.
     - Sign-off ``electrical``: no SRAM pin over its limit (runs, "Closure rebuild"; again in
       release_2).
   * - C6
     - The north VSS pad strap crossed a VDD core stripe on TopMetal1, and the vias of the north
       and south VSS straps overlapped the grid's own.
     - serious
     - Each strap takes the widest span between the other net's stripes, 3 um clear, and its vias
       skip any place within 1 um of a grid via.
     - Sign-off ``routing``, ``lvs`` and ``drc`` pass (runs, "Closure rebuild"; again in
       release_2).
   * - C7
     - The 76 signal ports sat on their bond pads' TopMetal2, above the top routing layer.
     - minor
     - Each port is placed on the Metal5 shape of its pad cell's pad pin. The hand-off abstract
       gives the bond pad as the pin.
     - Sign-off ``routing`` passes (release_2), and ``make check-handoff`` reads the abstract
       in the same run.
   * - C8
     - Metal2 global density was 34.93% against 35%, and 800 um windows over the logic were under
       25% on Metal2 to Metal5.
     - moderate
     - The project's fill replaces the kit's metal squares outside the SRAMs and pads with shapes
       fitted between the routed wires.
     - Sign-off ``drc`` with the density deck passes (runs, "Closure rebuild"; again in
       release_2, 0 markers).
   * - C9
     - Three antenna nets, fast-corner hold on an SRAM input and two ADC inputs, and the slew and
       capacitance misses were left after routing.
     - moderate
     - A scripted ECO stage on the routed database delays every endpoint under the hold margin in
       both modes, buffers the pins over their limits, reroutes and repairs antennas.
     - Sign-off ``antenna`` passes on the ECO database. ``slack`` was open for the cause of row
       C4 (runs, "Closure rebuild"), and on the first release build for one shift-mode hold
       path, the cause of row C12 (runs, "First release run"). In release_2 ``antenna``,
       ``slack`` and ``electrical`` pass.
   * - C10
     - Mutants 10, 15 and 22 were reachable in principle, and the general draw was 25 of 30
       against 26.
     - moderate
     - The interface states a lone line's rate. Bench runs ``lone`` and ``relock`` reach mutants
       10 and 15. Mutant 22 changes no output within the interface's clock limits.
     - Sign-off ``mutants``, 27 of 30 (runs, "Third mutant runs"; again in release_2, with 19
       of 20 in the second draw).
   * - C11
     - The VSS rail along the north SRAMs lay 0.16 um from their halo, so the grid generator left
       out its vias to the straps and fed 1,600 um of it from its ends: 9.69% static drop and 135%
       of the Metal1 current limit (runs, "Closure rebuild"). The rail along the south SRAMs had
       the same gap.
     - serious
     - The floorplan cuts the row whose rail would lie within 2 um of a north or south SRAM halo,
       and the stage checks fail on any row rail with more than 120 um between vias (fault
       ``unfed_rail`` of ``make check-faults``).
     - Stage checks: longest stretch 75.6 um on both nets. Sign-off ``ir``: VDD 1.18%, VSS 1.16%,
       and ``make check-em`` passes, worst 93.4% (runs, "First release run"; the same in
       release_2).
   * - C12
     - The ECO stage's hold steps timed the cells of its tree step on placement estimates. One ADC
       capture register's clock, behind three new cells, came out later once routed, and its
       shift-mode input hold missed by 0.036 ns at the fast corner.
     - moderate
     - Stage ``late`` runs both hold steps again on the routed and extracted ECO database, and the
       ECO routing step connects the new cells' supplies before it routes.
     - Sign-off ``slack`` on the release build after stage ``late`` (timing checks only, run
       late_1): 42 of 42 items pass, hold +0.011 ns. In release_2, a complete sign-off run of a
       rebuild with stage ``late``, ``slack`` passes; the shift step of stage ``late`` found no
       endpoint in its window there.
   * - C13
     - The tree builder left the cfg_clk root buffer with 16 loads against the kit's fanout limit
       of 8, in every mode and corner of sign-off.
     - moderate
     - The tree stage splits any clock buffer over the limit into groups behind copies of the
       driver.
     - On the first release build's tree database the split left no fanout violator. In
       release_2 the tree stage split the root's 16 loads into 2 groups of 8, and sign-off
       ``electrical`` passes.
   * - C14
     - The sign-off antenna check judges the routed database on the LEF antenna figures, and the pad
       cells' LEF has none, so the nets into the pads were not judged. The kit's GDS deck counts a
       gate as protected by any diffusion on its net, even one that only a higher metal joins.
     - moderate
     - ``make check-antenna`` (in ``make signoff``) runs the kit's deck on the GDS with a diffusion
       counted only from the layer that joins it, and fails on any marker;
       ``make check-antenna-fault`` (in CI) shows it failing on such a net and passing a good one.
     - Run release_3 (runs, "Third release run"): no marker at a pad input, but 18 markers on four
       gates at a hold cell's input and inside one SRAM's pin edge, which both other checks pass.
       Their nets stand at 196.9 and 194.9 against 200 on the LEF figures: antenna repair keeps no
       margin. Run release_101 (runs, "Release 1.0.1 run"), with repair to 10% under each limit
       and the SRAM tie cells at their pins: no marker.
   * - C15
     - The 10% repair margin on the LEF figures does not cover the metal inside an SRAM behind
       its address pins. In run release_13 the strict deck marks a gate inside
       ``u_replace_store_3`` 43 um in from the pins ``A_ADDR[6]`` and ``A_ADDR[7]``. The deck
       names no net. The net into ``A_ADDR[7]`` stood at 148.5 on Metal2 on the LEF figures, with
       its diode joined only on Metal3, and the one into ``A_ADDR[6]`` at 38.2. The router's
       check leaves out the SRAM's own metal behind the pin, which its LEF gives as
       ANTENNAMAXAREACAR (62.7 on ``A_ADDR[7]``), so that net stood at about 211.
     - moderate
     - The routed stages' antenna margin adds each SRAM pin's own ratio from its LEF
       (ANTENNAMAXAREACAR, up to 70 on the address pins) to its cumulative area ratios. A pin
       that stands inside the 10% margin only with it gets a buffer in front, in the ECO stage
       and stage ``late`` (plan, "Antenna margin").
     - Run release_13 (runs, "Release 1.3 run"): 12 markers on that one gate, no other
       marker. Run release_14 (runs, "Release 1.4 run"): the same 12 markers. Run ant42: the
       repaired check finds only that pin inside the margin (105.6%, 74.2% routed alone) and
       buffers it. Run release_15 (runs, "Release 1.5 run"): the strict deck finds no marker.
   * - C16
     - Each core supply pad was joined to its ring by one strap up to 40 um wide, on Metal5,
       TopMetal1 or TopMetal2. The kit's extra rules (sg13g2_maximal.drc) require a slit in
       metal wider than 30 um in both directions (rule Slt.c). The sign-off configuration had
       turned the extra rules off (``extra_rules = false``), and ``--release`` leaves them out on
       a chip of this size. The GDS of commit 1f9ddd8's build breaks Slt.c.M5 once, Slt.c.TM1
       twice and Slt.c.TM2 three times, one marker on each of the six straps.
     - serious
     - The grid stage lays each join as two straps of at most 26 um with a gap of 4 um, placed
       where no shape of the pad's own net on that layer enters it. The sign-off configuration
       turns the extra rules on for the whole chip. ``make check-strap-drc`` clips a window around
       each pad's straps out of the GDS and runs both of the kit's decks on it, in ``make
       signoff``; ``make check-strap-drc-fault`` shows it failing a 40 um strap, in CI.
     - On the grid stage's layout streamed to GDS, the check finds the six Slt.c markers with
       the single straps and none with the split ones. Run release_14 (runs, "Release 1.4
       run"): the sign-off DRC with the extra rules on the whole chip finds no marker, and the
       strap check finds none inside its six windows.
   * - F1
     - A head switch of 2 to 6 samples between a sync edge and its burst: E is timed on the old
       time base and the burst on the new one, and the burst refinement moves T to the nearest
       point of the new burst grid, half a subcarrier cycle from the new edge. The line that
       starts there is 4 samples off and about 180 degrees off the chroma alternation.
     - serious
     - A burst distance that breaks the line-to-line alternation by more than 1.5 samples marks
       the reference split. It keeps E, both lines around it are linear with slope L, and the
       line that starts at it begins at T(n+1) − L (plan, "Burst refinement" and "Profile").
     - Bench run ``switch_burst``: six switches between edge and burst or over the edge, every
       line within 0.6 degrees and 0.05 sample in the model's check; it fails on release 1.0.1's
       RTL and passes on the repaired RTL. The measurement unit check has a split reference and
       fails when the RTL never splits. The run's restart from SECOND kills the mutant that keeps
       the last burst distance over a restart.
   * - F2
     - A line released more than 3,072 samples behind the writer: the lag, taken as the
       difference of two 12-bit line-store addresses, wraps, so the line starts and is sent from
       overwritten words.
     - serious
     - The lag is taken on the 16-bit sample index, against the integer part of the line's start
       (plan, "Line start and stepping").
     - Bench run ``relock``, extended with lines ready 3,448 and 3,209 samples behind the writer,
       which must be dropped with the overrun bit on the next header. It fails on release
       1.0.1's RTL and passes on the repaired RTL.
   * - F3
     - At eight or ten taps the resampler window of three words is filled by the taps, so each
       fetch's latency reaches the bus and lines alone take up to 1,070 ``clk_half`` cycles
       against 916.
     - moderate
     - The window holds the words that the taps can reach plus two, at every tap count.
     - Unit bench of the resampler, scenario ``alone``, in CI at 6, 8 and 10 taps: 912 to 913
       cycles and no idle slot between sample words after the repair, 934 to 1,070 with idle
       slots before it at 8 and 10.
   * - F4
     - A head switch between a sync edge and its burst on a line whose line before had a dropout
       over its burst or its sync edge: the split test read only the line right before, so the
       switch was not tested and the line that starts there was about 180 degrees off.
     - serious
     - The split test compares the burst distance with the last usable burst, with the
       alternation counted over the lines since (plan, "Burst refinement").
     - Bench run ``switch_burst``, extended with four such switches, two after a dropout over
       the burst and two after one over the sync edge: every judged line within 2.0 degrees
       and 0.03 sample in the model's check. It fails on the RTL with F1 to F3 alone and passes
       on the repaired RTL. The measurement unit check has two such switches and fails on the
       same earlier RTL.
   * - F5
     - A head switch between a sync edge and its burst followed by a predicted reference, the
       sync edge of the first or second line after it lying under a dropout. The prediction
       2T − T_prev extended the split edge, which is timed on the old time base, and the line
       after the switch took I_prev, which spans it. Lines around the switch were up to half a
       subcarrier cycle off.
     - serious
     - A split reference is moved onto the new time base by the burst's move, to the nearest
       subcarrier cycle, and the next edge is predicted from it with the period from before the
       switch. A predicted reference after a split is itself split, and a line whose T(n−1) is
       split is linear and takes I_own (plan, "Burst refinement", "Acceptance window and
       acquisition" and "Profile").
     - Bench run ``switch_burst``, extended with eight switches whose first or second line
       after has its sync edge flagged: every judged line within 0.4 degree in the model's
       check, and the switch line of a switch of 4 samples or more with a predicted next edge
       one subcarrier cycle from its place, as the plan allows. The model before the repair
       fails it on 21 lines, up to 151 degrees. It fails on release 1.1's RTL and passes on
       the repaired RTL. The measurement unit check has eight such switches on three channels
       and fails on release 1.1's RTL.
   * - F6
     - A head switch between the sync edge and the burst of the second line after a restart, so
       that T(1) is split. L started as T(2) − T(1), which T(1) gives only to a whole subcarrier
       cycle, and the step after T(1) was the nominal period, which is off on a tape off speed.
       One to three lines took the wrong slope, with 3% to 43% of their chroma left.
     - serious
     - A split T(1) steps by E(1) − T(0), both timed before the switch. The next measured
       reference gives the whole cycles by which it lies from that prediction, and L starts as
       T(2) − T(1) less those cycles (plan, "Acceptance window and acquisition" and "Profile").
     - Bench run ``switch_burst``, extended with eight switches on the second line after a
       restart, four of 4.0 to 6.0 samples at the nominal rate and four of 2.6 to 3.4 samples on
       a tape 0.89% slow whose first or second edge after is flagged: every judged line within
       2.0 degrees, 0.07 sample and 1% of the chroma of the same restarts without switches in
       the model's check. The model before the repair fails it on 13 lines, up to 158 degrees
       and down to 17% of the chroma. It fails on release 1.2's RTL and passes on the repaired
       RTL. The measurement unit check has such a switch on each of channels 0 to 2 and fails
       when either part of the repair is taken out of the RTL.
   * - F7
     - A change of tape speed in the lines before a restart, then a head switch between the sync
       edge and the burst of the second line after it (a split T(1)) and a predicted T(2) or
       T(3). T(1) stepped by E(1) − T(0), and T(0) carries its burst's refinement against
       ``sch``, which after the change holds the part that ``sch`` has not yet followed, while
       E(1) does not. The step, the predicted reference and one to three lines took that part,
       up to 78 degrees off the alternation.
     - serious
     - A split T(1) steps by E(1) + r − T(0), where r is the refinement of the last usable burst
       that its jump j carries (plan, "Burst refinement" and "Acceptance window and
       acquisition").
     - Bench run ``switch_burst``, extended with eight switches of 2.6 to 3.5 samples after
       steps of tape speed of 0.7% and 0.9%, fast and slow, away from nominal and back, with the
       first or second edge after flagged: every judged line within 7.2 degrees, 0.20 sample and
       1.6% of the chroma of the same steps and restarts without switches in the model's check.
       The model before the repair fails 17 of the 32 judged lines, 13.9 to 78.4 degrees. The
       bench fails on release 1.4's RTL and passes on the repaired RTL (runs bench_42a and
       bench_42b). The measurement unit check fails when the repair is in the RTL alone (run
       unit_42).
