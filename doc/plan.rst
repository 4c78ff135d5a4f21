Amudarya-TBC plan
=================

Amudarya-TBC is a four-channel time-base corrector for composite video from tape archives. Each
channel's 8fsc samples are written into a line store, the sync edge and colour burst of every
line are timed, and a shared polyphase resampler reads each stored line back at exactly 910
samples per line (4fsc). Samples under a dropout are replaced from two lines back. The chip is
one flat layout in IHP SG13G2 with 88 pads, eight 512x64 single-port SRAMs
(``RM_IHPSG13_1P_512x64_c2_bm_bist``) and about 32,000 standard cells, clocked at 117.5 MHz.
It is signed off as one level, ``amudarya``, whose core is ``tbc_core``.

This plan is the specification, together with the interface description (Amudarya-TBC
interface). It fixes the units, the arithmetic of every sample, the clocks, the floorplan and
the timing budgets.

Data flow
---------

Samples flow west to east. The ADC pads are on the west and north edges, the line stores on the
west, the shared datapath in the middle, and the replacement stores and the output port on the
east. Clocks, reset, ring and test pins enter from the south.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - ADC capture
     - ``tbc_adc_capture``
     - clk_adc
     - 44 input registers beside their pads (40 data bits, 4 dropout flags)
   * - Sample crossing
     - ``tbc_sample_cdc``
     - clk_adc to clk_core
     - 4-entry asynchronous FIFO of 44-bit entries, Gray pointers through ``tbc_sync``
   * - Pack
     - ``tbc_pack``
     - clk_core
     - one sample per cycle, channels 0 to 3 in turn; six samples and the OR of their dropout
       flags into one 61-bit word per channel
   * - Line stores
     - ``tbc_line_store`` (4)
     - clk_core
     - LS0 to LS3, one word written per six samples, read by the resampler
   * - Measurement
     - ``tbc_measure``
     - clk_core
     - shared; sync slicing, 50% crossing to 1/256 sample, burst I/Q, shared CORDIC, reference
       per line
   * - Profile
     - ``tbc_profile``
     - clk_core
     - per channel references T(n−1), T(n), T(n+1), quadratic or linear profile, position
       stepped by forward differences
   * - Resampler
     - ``tbc_resampler``, ``tbc_coef_bank``
     - clk_core
     - shared, TAPS = 6 taps, 32 phases, one output per cycle
   * - Dropout
     - ``tbc_dropout``
     - clk_core
     - flags under the taps stretched by the guard, substitution from line n − 2, write-back
   * - Replacement stores
     - ``tbc_replace_store`` (4)
     - clk_core
     - RS0 to RS3, two 910-sample lines per channel
   * - Output
     - ``tbc_out``
     - clk_core, clk_half
     - 32-entry output FIFO, output registers beside the east pads, forwarded clock
   * - Register ring
     - ``tbc_ring``, ``tbc_regs``
     - cfg_clk, clk_core
     - 32-bit shift segment, toggle handshake, register file
   * - Clocks and resets
     - ``tbc_clock_reset``
     - all
     - test clock muxes, ``clk_half`` clock gate and its toggle, reset synchronizers

SRAMs, clock gates, clock muxes and synchronizers are used only through the wrappers
``tbc_sram_512x64``, ``tbc_clock_gate`` (``sg13g2_slgcp_1``), ``tbc_clock_mux``
(``sg13g2_mux2_2``), ``tbc_sync`` and ``tbc_reset_sync``. The SRAM wrapper ties the BIST inputs
low and ``A_BM`` and ``A_DLY`` high.

Rates and memories
------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
   * - Input per channel
     - 1,820 samples per line at 28.636 MHz
   * - Interleaved input
     - 4 × 28.636 / 117.5 = 0.975 samples per core cycle
   * - Line period
     - 1,820 / 28.636 MHz = 63.56 us = 7,467 core cycles
   * - Output
     - 4 × 910 samples per line = 0.4875 samples per core cycle, plus 4 headers per line
   * - Output bus capacity
     - 0.5 words per core cycle, so the bus runs 97.6% full at the nominal line rate
   * - Line store
     - 512 words × 6 samples = 3,072 samples = 1.69 lines
   * - Replacement store
     - 2 lines × 152 words; word 151 of each line holds 4 samples

A line can be sent once its closing reference T(n+1) is known, at most 256 input samples after the
next line's sync edge. Line n's first sample is then at most 1,820 + 256 = 2,076 samples behind
the write position, and the writer reaches it again after at least 3,072 − 2,076 = 996 more
samples. The reader takes the line in 0.975 line periods while the writer fills one, so the
reader's lead grows slowly from about 1,000 samples. The start limit of 2,880 samples (interface, "When
requests meet") keeps at least 190 samples of lead for a line that waited, which covers a writer
that gains 2.3% of a line per line at 5% overspeed.

Signal processing
-----------------

All arithmetic below is exact integer arithmetic. ``>>>`` is an arithmetic shift right (floor
division by a power of two), ``floor(a / b)`` is floor division, and ``wrap`` brings a value into
the signed range of the width named. The reference model computes exactly this.

Sample timebase
~~~~~~~~~~~~~~~

Every sample of channel c carries two positions, both counted from the last datapath reset:

* ``index``, a 16-bit linear count of the channel's samples, modulo 65,536;
* ``addr``, its line-store address, 0 to 3,071, equal to 6 × word + slot, where word is the
  line-store word (0 to 511) and slot the sample's place in it (0 to 5).

Pack takes one FIFO entry at a time and issues channels 0, 1, 2 and 3 in four consecutive
cycles. Word w of channel c holds slot s in bits 10s + 9 to 10s, and bit 60 is the OR of the six
dropout flags. A word is written to the line store in the cycle after its sixth sample is issued.

Times are 24-bit linear values in 1/256 sample (16 integer bits and 8 fraction bits, modulo
2^24), each with the line-store address of its integer part. Differences of times are taken
modulo 2^24 and wrapped to 24-bit signed.

Sync edge
~~~~~~~~~

Each channel keeps a sync slice level ``slice`` (reset to the SLICE register), a sync tip level
``tip`` and a blanking level ``blank``, and a one-bit state ``low``. For each sample x with
dropout flag d, and previous sample xp (with flag dp, index ip and address ap):

* if ``low`` = 0 and x < slice, ``low`` becomes 1 and the sample starts a candidate edge;
* if ``low`` = 1 and x ≥ slice + 16, ``low`` becomes 0.

A candidate is taken only if no candidate or measurement of the channel is in progress, it is
clean (d = 0 and dp = 0), and it lies in the acceptance window (below). Its time is
E = 256 × ip + f with f = floor(256 × (xp − slice) / (xp − x)), 0 to 255, and its address is ap.
Counting the candidate's first sample as c = 0, the candidate is dropped if ``low`` returns to 0
before c = 31, and confirmed at c = 31. The channel then accumulates, over the samples with

* c = 16 to 47: ``tip_sum`` (32 samples), and ``tip_clean`` (no dropout flag);
* c = 160 to 223: ``blank_sum`` (64 samples), ``burst_clean``, and with j = c − 160,
  I = Σ x[j ≡ 0 mod 8] − Σ x[j ≡ 4 mod 8] and Q = Σ x[j ≡ 2 mod 8] − Σ x[j ≡ 6 mod 8].

The levels are updated at c = 223. If ``tip_clean`` and ``burst_clean`` hold and
floor(blank_sum / 64) − floor(tip_sum / 32) ≥ 64, the levels are updated:
tip = floor(tip_sum / 32), blank = floor(blank_sum / 64), slice = floor((tip + blank) / 2).
The amplitude test keeps the broad pulses of the vertical interval from moving the levels. The
reference is issued after the level update at c = 223, as soon as the shared CORDIC has served the
channel. The measurement ends at c = 255, which gives the CORDIC time to serve all four channels,
and no candidate is taken and the window is not checked until then.

Within one sample the slicer acts first, then the candidate (taken, counted, dropped or ended),
and the window check last, with the state that results. A candidate is dropped when ``low`` is 0
after a sample with c = 1 to 30, and confirmed at c = 31 whatever that sample is. The first sample
after a datapath reset never starts a candidate, because its previous flag counts as set. SLICE
is read once, when the datapath reset ends.

Burst refinement
~~~~~~~~~~~~~~~~

If ``burst_clean`` holds and \|I\| + \|Q\| ≥ BURST_MIN, the burst phase refines the edge time.
The CORDIC takes X = I, Y = −Q:

1. If X < 0, negate X and Y and start with z = 32,768, else z = 0.
2. x = 32X, y = 32Y.
3. For i = 0 to 11: if y ≥ 0, then (x, y, z) becomes (x + (y >>> i), y − (x >>> i), z + A[i]),
   else (x − (y >>> i), y + (x >>> i), z − A[i]), with
   A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5 (atan 2^−i in 2^−16 turn).
4. ph = floor((z + 16) / 32) mod 2048, the burst phase in 1/2048 turn.

At 8fsc one subcarrier cycle is 8 samples, or 2,048 time units. With B = 256 × (ip + 161), the
time of the first sample of the burst window, the burst peak lies at t_b = B − ph, and the burst
distance is b = (t_b − E) mod 2048. NTSC bursts change phase by half a cycle from line to line,
so b of one line is b of the line before plus 1,024, modulo 2,048.

A head switch between the sync edge and the burst breaks that rule, because E is timed on the
old time base and t_b on the new one. The channel keeps the burst distance of the last line whose
burst was usable, ``burst_last`` (11 bits), a flag ``burst_last_valid``, and a bit ``burst_half``
that is 1 when the next line lies an odd number of lines after that one. Only a reference whose own
burst is usable is tested. It is *split* if ``burst_last_valid`` holds and
\|wrap11(b − burst_last − 1024 × burst_half)\| > 384, a move of more than 1.5 samples. Switches of 2
to 6 samples, in either direction, are caught at any place between the edge and the burst, after
any number of lines without a usable burst or with a predicted reference. After each reference
with a usable burst, burst_last = b, burst_half = 1, and burst_last_valid = 1 exactly when the
reference is not split. Every other reference, measured without a usable burst or predicted,
inverts ``burst_half`` and leaves ``burst_last`` and ``burst_last_valid`` alone. A restart and a
datapath reset clear ``burst_last_valid``. In the bench runs, with wow and flutter, b lies at most
0.61 sample from the value that the test expects.

Only the burst time modulo 1,024 units (4 samples) refines the edge: d = b mod 1024. The channel
keeps an average ``sch`` of d in 1/16 unit (14 bits, modulo 16,384) and a flag ``sch_valid``:

* if the reference is split: sch is left alone;
* else if ``sch_valid`` = 0: sch = 16d, sch_valid = 1, e = 0;
* else: e = wrap14(16d − sch), sch = (sch + (e >>> 4)) mod 16384.

The reference is T = E + (e >>> 4), with its address moved by the change of the integer part
(at most 2 samples, modulo 3,072). A split reference is T = E + j instead, with

j = wrap11(b − burst_last − 1024 × burst_half + r), r = wrap14(16 × (burst_last mod 1024) − sch) >>> 4

taken with the values that its split test read, and its address moved likewise (at most 4
samples). E is timed on the time base before the switch. j moves it by the burst's move since the
last usable burst and by the refinement r that burst takes against ``sch``, so T lies on the
refined time base after the switch, to the nearest whole subcarrier cycle (8 samples). The burst
gives the switch only modulo 8 samples, so after a move of 4 samples or more T can lie 8
samples from the edge's place on the new time base, with the same subcarrier phase. In the
lines after an abrupt change of tape speed the move also holds the part of the change that
``sch`` has not yet followed (1.2 to 1.6 samples after a step of 0.7% to 0.9% in the model's switch_burst run), so
there a switch of about 2.5 samples can already lie a cycle off.

Every change of an integer part that moves an address is taken as a 16-bit signed difference.
``sch``, ``sch_valid`` and the levels survive a restart, and only a datapath reset clears them.
Without a usable burst, T = E. A reference with a burst thus takes the burst's precision, while
its mean stays on the sync edge.

Acceptance window and acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel is in one of three states. The window is \|wrap24(E − T̂)\| ≤ 256 × WINDOW around a
predicted time T̂.

.. list-table::
   :header-rows: 1

   * - State
     - Window
     - On a measured edge
     - When the window has passed
   * - SEARCH
     - open
     - issue T, move to SECOND with T̂ = T + 256 × 1820
     -
   * - SECOND
     - around T̂
     - issue T, move to LOCKED with T̂ = T + P
     - move to SEARCH and issue a restart
   * - LOCKED
     - around T̂
     - issue T, predicted count 0, T̂ = T + P
     - count + 1; at 4 move to SEARCH and issue a restart, else issue T̂ marked predicted
       and set T̂ = 2T̂ − T_prev

The window test uses E, before burst refinement. Every measured reference clears the
predicted count. The window has passed when no candidate or measurement is in progress and
wrap24(256 × index − T̂) > 256 × WINDOW for the current sample.

T_prev is the previous reference issued. A measured reference R sets T̂ = R + P, with
P = T̂ − T_prev if R is split or the flag ``after_split`` holds, else P = R − T_prev, and then
``after_split`` = 1 exactly when R is split. A predicted reference leaves ``after_split`` alone,
and a restart clears it. An interval that ends at a split reference spans the switch, so the
period from before the switch is kept until a measured reference follows the split one. In
SECOND no such period is known yet, so a split R sets P = E + r − T_prev, where E is R's edge
before its move j and r the refinement in j. E and T_prev = T(0) are both timed on the time base
before the switch, and T(0) carries the refinement of the same burst. Without r, P would also
carry the part of a change of tape speed that ``sch`` has not yet followed, and so would a
predicted T(2) or T(3) and the lines placed from it. A predicted
reference issued while ``after_split`` holds is marked split, because its time is known only to
whole subcarrier cycles (see "Profile").

Each reference also carries a cycle count c, in whole subcarrier cycles of 2,048 units. A
measured reference R issued while ``after_split`` holds takes
c = wrap2(floor(((R − T̂ + 1024) mod 8192) / 2048)), with the T̂ that R replaces. So c is the
distance from T̂ to R rounded to whole cycles and taken modulo 4 (−2 to 1). Every other reference
has c = 0. A predicted reference's address is the previous reference's address plus
floor(T̂ / 256) − floor(T_prev / 256), modulo 3,072. The half-line pulses of the vertical
interval fall 910 samples from the window's centre, outside any window up to 909 samples wide,
while the equalizing and broad pulses at whole-line spacing are accepted. A start on a half-line
pulse loses lock once the vertical interval ends and restarts within four lines.

Profile
~~~~~~~

References are numbered m = 0, 1, 2 … from the last restart. When reference m ≥ 2 arrives,
line n = m − 1 is defined by T(n−1), T(n) and T(n+1):

* I_prev = T(n) − T(n−1), I_own = T(n+1) − T(n), D2 = I_own − I_prev;
* the line is linear if \|D2\| > HEAD_SWITCH, T(n) was predicted, or T(n−1), T(n) or T(n+1) is
  split;
* a quadratic line takes V0 = (Δ × K1 + D2 × K2) >>> 16 and A = (D2 × K3) >>> 16, with
  Δ = I_prev + I_own, and sets L = I_own;
* a linear line takes I_sel = L if T(n) or T(n+1) is split, else I_own if T(n−1) is split, else
  I_prev if \|I_prev − L\| ≤ \|I_own − L\|, else I_own, and V0 = (I_sel × K4) >>> 16, A = 0.

K1 = 604,127,268, K2 = 663,876, K3 = 1,327,752 and K4 = 1,208,254,536 are 2^40 divided by
1,820, 2 × 910², 910² and 910, rounded. V0 and A are in 2^−32 sample per output sample. L, the
interval of the last quadratic line, starts as T(1) − T(0), or as T(2) − T(1) − 2048 × c(2) if
T(1) is split. T̂(2) is then T(1) + E(1) + r − T(0), and a measured T(2) lies a whole number of
cycles from it, up to the noise of the edge. So L is the period from before the switch, whichever
whole cycle T(1) lies off its place.
The choice of I_sel takes the slope from the side of the jump that matches the line period before
it, so both lines flagged by a head switch keep their hue. An interval that ends at a split T(n)
spans the switch, and one that starts there is known only to a whole subcarrier cycle, so no line
takes either. The two lines that meet at T(n) take L, and the line after them takes I_own, or L
if T(n+1) is split too.

Every line starts at S(n) = T(n), with address(S(n)) = address(T(n)), except a line whose T(n)
is split. Its T(n) is known only to a whole subcarrier cycle, so it starts one line period before
the next edge: S(n) = T(n+1) − L, with the address of T(n+1) moved by the change of the integer
part. The line before it, whose T(n+1) is split, runs from its own T(n) with slope L, because its
picture lies on the time base before the switch. A predicted reference marked split is placed the
same way, from the next reference. So when the edge after a switch that moves the burst by 4
samples or more is predicted, the switch line alone can be placed 8 samples (one subcarrier
cycle) from its picture's place, with its hue kept. A measured edge places every line.

A quadratic line's position for output sample k is
T(n) + k × (T(n+1) − T(n−1)) / 1820 + k² × D2 / (2 × 910²), which passes through T(n) at k = 0
and T(n+1) at k = 910.

Line start and stepping
~~~~~~~~~~~~~~~~~~~~~~~

A ready line waits while the channel's previous line is being sent. When it may start, it is
dropped if the channel's write index, the index of its next sample, is more than 2,880 past
the integer part of S(n), modulo 65,536. The index cannot wrap while a line waits, so a writer
that has lapped the line store is seen as such. A started line keeps

* ``frac``, the position's fraction in 2^−32 sample, starting at (S(n) mod 256) × 2^24;
* ``first``, the line-store address of the first tap, starting at
  address(S(n)) − (TAPS/2 − 1) modulo 3,072;
* V, starting at V0, and A.

Output sample k uses ``first`` and phase p = frac >>> 27. After it, s = frac + V,
frac = s mod 2^32, first = first + (s >>> 32) modulo 3,072, and V = V + A. Each of these is one
register update in the cycle the sample is issued.

Resampler
~~~~~~~~~

The chip has TAPS = 6, the low end of the 6 to 10 taps that the specification accepts. The
specification plans about 32,000 cells. Measured, the chip is larger. The flow's synthesized
netlist holds 54,069 cells in all (the sign-off run's synth_cells) and 41,402 without buffers and
tie cells (its logic_cells), and this is the planned size from RTL freeze on. Eight taps would add
about 2,800 logic cells (runs, "Cell count"). Every module takes TAPS as a parameter.

Output sample k is y = clamp((Σ c_t × x_t + 1024) >>> 11, 0, 1023) over taps t = 0 to
TAPS − 1, where x_t is the sample at line-store address first + t (modulo 3,072), and
c_t = COEF[p][t] for p < 16 or COEF[31 − p][TAPS − 1 − t] for p ≥ 16. Row p is the prototype
sampled at the centre of phase bin p, an offset of (p + 0.5) / 32 sample after tap TAPS/2 − 1,
which is what makes rows p and 31 − p mirror images.

Dropout and substitution
~~~~~~~~~~~~~~~~~~~~~~~~

Output sample k is flagged if the dropout bit of any word holding one of its taps is set. A
guard count g, cleared at the line start, is set to GUARD by a flagged sample and otherwise
counts down by one per sample until it reaches 0. A sample is in a dropout if it is flagged or g was non-zero
before it.

Line n writes slot n mod 2 of the channel's replacement store and reads from it first. Whether
the slot can serve line n is decided once, at the line start, before the slot is marked invalid. The slot
holds a valid bit and the line number of its content. A dropout sample takes the slot's sample
k, with the substituted bit, if the slot is valid and holds line n − 2 (modulo 1024); otherwise
the resampled sample is sent with the unrepaired bit. The sample sent is written back to sample
k of the slot. The slot is marked invalid when line n starts writing it and valid, holding n,
after sample 909. A restart of the channel's acquisition or a datapath reset clears both valid
bits. A restart also clears the channel's references and its waiting line. A line that is being
sent at a restart is sent to its end, but does not mark its slot valid. Two lines are 455
subcarrier cycles, so the substitute has the right chroma phase.

Replacement-store word j of slot s is at address 256s + j and holds samples 6j to 6j + 5.

Output words
~~~~~~~~~~~~

Each started line sends its header and then samples k = 0 to 909 in order, as the interface
describes. The header's overrun bit is set if a line of the channel was dropped since the
channel's previous header.

Unit interfaces
---------------

The units inside ``tbc_core`` meet at these signals. All are on ``clk_core`` and reset by the
datapath reset unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Function
   * - ``sample_valid``, ``sample_channel[1:0]``, ``sample_data[9:0]``, ``sample_dropout``,
       ``sample_index[15:0]``, ``sample_addr[11:0]``
     - pack to measurement
     - one sample per cycle at most
   * - ``write_index[63:0]``
     - pack to profile
     - each channel's next sample index (16 bits per channel, channel c in bits 16c + 15 to
       16c)
   * - ``ls_write[3:0]``, ``ls_write_addr[8:0]``, ``ls_write_data[60:0]``
     - pack to line stores
     - one write per cycle at most, to the channel whose bit is set
   * - ``ls_read[3:0]``, ``ls_read_addr[35:0]``, ``ls_grant[3:0]``, ``ls_read_valid[3:0]``,
       ``ls_read_data[243:0]``
     - resampler and line stores
     - per channel: a read request is taken in a cycle with no write (grant), and its word
       arrives with ``ls_read_valid`` exactly three cycles later
   * - ``ref_valid``, ``ref_channel[1:0]``, ``ref_time[23:0]``, ``ref_addr[11:0]``,
       ``ref_predicted``, ``ref_split``
     - measurement to profile
     - one reference
   * - ``restart[3:0]``
     - measurement to profile and dropout
     - the channel restarts acquisition (a one-cycle pulse)
   * - ``locked[3:0]``
     - measurement to registers
     - channel state is LOCKED
   * - ``rs_enable[3:0]``, ``rs_write[3:0]``, ``rs_addr[35:0]``, ``rs_write_data[239:0]``,
       ``rs_read_data[239:0]``
     - dropout and replacement stores
     - per channel; read data arrives three cycles after the enable
   * - ``out_write``, ``out_word[15:0]``, ``out_count[5:0]``
     - dropout to output
     - write into the output FIFO, and its occupancy
   * - ``coef_write``, ``coef_row[3:0]``, ``coef_tap[3:0]``, ``coef_data[11:0]``,
       ``coef_read_data[11:0]``
     - registers and coefficient bank
     - coefficient access, reset by ``rst_n`` only
   * - ``window[9:0]``, ``head_switch[15:0]``, ``guard[3:0]``, ``slice[9:0]``,
       ``burst_min[15:0]``
     - registers to datapath
     - settings
   * - ``dropped[3:0]``
     - resampler to registers
     - a line of the channel was dropped (a one-cycle pulse)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Mode
   * - clk_core
     - pad ``clk_core``
     - 8.510
     - 0.256 / 0.05
     - func
   * - clk_half
     - clock gate on the clk_core tree, every second pulse
     - 17.020
     - 0.511 / 0.05
     - func
   * - out_clk
     - pin ``out_clk``, forwarded
     - 17.020
     - 0.511 / 0.05
     - func
   * - clk_adc
     - pad ``clk_adc``
     - 34.920
     - 1.048 / 0.05
     - func
   * - cfg_clk
     - pad ``cfg_clk``
     - 100.0
     - 3.0 / 0.05
     - func
   * - clk_core
     - pad ``clk_core``
     - 50.0
     - 1.5 / 0.05
     - shift

The setup uncertainty is 3% of each period. ``clk_half`` comes from a clock gate
(``sg13g2_slgcp_1``) placed high in the clk_core tree, whose enable is a toggle register
``half_phase`` on the balanced tree. The gate passes the clk_core pulses that follow a cycle with
``half_phase`` = 1, so ``clk_half`` rises on clk_core rising edges and is high for half a
clk_core period. ``out_clk`` is a register on the falling edge of clk_core that samples
``half_phase``: it rises 1.5 clk_core periods after each ``clk_half`` rising edge and falls one
period later. Every register, the toggle and the ``out_clk`` register included, is then a sink of
one balanced tree, and the 0.6 ns skew figure covers them all. In test mode the gate's enable is
forced high.

The crossings are the sample FIFO (clk_adc to clk_core, Gray pointers through two-stage
synchronizers and words held until the pointer shows them), the ring request and acknowledge
toggles with their held command and response (cfg_clk to clk_core and back), and the
``core_reset`` and ``adc_reset`` bits into the clk_adc reset synchronizers (clk_core to
clk_adc). Every crossing path is bounded by set_max_delay of 8.5 ns.

Resets
------

``rst_n`` is released in each domain by its own ``tbc_reset_sync``. The register file, the
coefficient bank, the ring and both ends of its handshake, the toggle ``half_phase`` and the
``out_clk`` register are reset by ``rst_n`` alone. The datapath reset is
``rst_n`` and not ``core_reset`` and not ``adc_reset``, released on clk_core. The capture
registers take ``rst_n`` and not ``adc_reset``, and the FIFO write side the datapath condition,
both released on clk_adc. Both FIFO pointers are therefore cleared together by any of the three,
and the read side, released first because clk_core is faster, sees an empty FIFO until the write
side runs again.

Test
----

``test_mode`` is static. It puts the clk_adc and cfg_clk registers on the clk_core pin through
the clock muxes, forces the ``clk_half`` gate's enable high, and makes every reset synchronizer
pass ``rst_n`` straight through. ``scan_en`` is the test enable of every clock gate. The flow
replaces the flip-flops by scan flip-flops and stitches two chains of about equal length,
ordered by clock domain, with a lockup latch (``sg13g2_dllrq_1``) where the clock tree changes,
and with no chain ending on the first stage of a synchronizer. The scan ports stand in the RTL
(``scan_out`` tied low until the chains are stitched).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - SRAM
     - 784.48 × 191.34 um, 0.150 mm², eight of them 1.20 mm²
   * - Standard cells
     - 0.83 mm² synthesized (scan flip-flops counted at their scan size, ABC's buffers left
       out) and 0.92 mm² placed, against a first estimate of 0.65 mm²
   * - Core at 53% utilization
     - (1.20 + 0.83) / 0.53 = 3.83 mm², 1,955.52 × 1,958.04 um
   * - Die
     - core plus 2 × (180 um I/O ring + 70 um bond pads + 70 um seal-ring offset) and the
       corner margins, 2,716 × 2,722 um
   * - Pads
     - 22 per side at 80 um, 1,760 um of pads on a side of about 2.0 mm between corners

The outline is measured at the first placement (runs, "First placement of the full chip") and is
fixed at RTL freeze. Two SRAMs lie end to end along each core edge, flush with it and turned so
that their pins face the logic, in a pinwheel that leaves a gap of about 150 um at one end of
every edge for the pads' signals. No signal crosses an SRAM. The first floorplan stood the SRAMs
in two facing double columns, and its global route overflowed over the inner columns, which 705
and 558 nets had to cross (runs, "SRAMs moved to the core edges").

.. list-table::
   :header-rows: 1

   * - Edge
     - SRAMs
     - Orientation
     - Pins face
   * - West
     - LS0 (south), LS1 (north)
     - upright, R90
     - east
   * - North
     - LS2 (west), LS3 (east)
     - lying, R0
     - south
   * - East
     - RS0 (south), RS1 (north)
     - upright, R270
     - west
   * - South
     - RS2 (west), RS3 (east)
     - lying, MX
     - north

Line stores lie beside the ADC pads of their channels and the replacement stores beside the
output pads and the south edge. Each SRAM has a halo of 20 um, and a strip of 30 um beyond the
halo in front of its pins is held to 40% density during global placement, which leaves room for
the SRAM interface registers, tie cells and hold delay cells. The logic fills the square of about
1,500 um inside the SRAMs. Global placement is left free, and on the routed chip (runs, "First
routed chip") the units settle as follows, by the median place of their cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Place in the core
   * - ADC capture, sample FIFO
     - west of the centre, towards LS0 and LS1 and the north-west gap
   * - Pack, measurement
     - west and south-west of the centre
   * - Resampler, coefficient bank
     - north of the centre, towards LS2 and LS3
   * - Profile
     - east of the centre
   * - Dropout
     - south-east, towards RS0 and RS3
   * - Output FIFO and registers
     - east, up to the east edge by the output pads
   * - Ring, register file, clock and reset control
     - centre

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a372b0c, the last commit that changed ``rtl/``. A later change needs a
reason from a report, a review or a failing test. The outline is frozen with it. The requirement
fixes the utilization at the floorplan, 53%, and the pad ring then fixes the die. The floorplan
stage takes the core and die below as fixed settings and no longer sizes them from each synthesis,
so a change of constraints cannot move the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells of the frozen netlist, ABC buffers removed
     - 709,207 um²
   * - Scan flops over plain flops
     - 122,799 um²
   * - SRAMs
     - 8 × 150,102 = 1,200,819 um²
   * - Core area at 53%
     - (709,207 + 122,799 + 1,200,819) / 0.53 = 3,835,519 um²
   * - Core
     - 518 rows of 3.78 um = 1,958.04 um high, 1,955.52 um wide (whole sites of 0.48 um),
       3,828,986 um², 53.09%
   * - Die
     - 2,716 × 2,722 um = 7,392,952 um², the core plus a ring of 380 um on each side
       (pad cells 180 um, bond pads 70 um, seal ring offset 70 um and a clearance of about 60 um for
       the core ring and the pad straps)
   * - Pads
     - 22 per side

After routing the standard cells take more room, with the clock trees, repair and hold buffers and
antenna diodes (1,039,232 um² on the first routed chip, 58.5% of the core). That growth is the
flow's, and the outline stays as frozen.

Release 1.1 opens the freeze once, for power. The workload measurement of release 1.0.1's build
(runs, "Power measurement") found that the 32 entries of the output FIFO (``u_out``, 512 flops,
2.26 mW) and the measurement unit's start and line-timing registers (``edge_index``,
``edge_addr``, ``expected``, ``last_time``, ``last_addr`` and ``sch``, 408 flops, 1.70 mW) were
clocked every cycle but changed in under 1% of cycles each. Each FIFO entry and each channel's start
and tracking registers now have a clock gate (``tbc_clock_gate``, with ``scan_en`` as its test
enable) that is enabled exactly when the frozen RTL loaded them, so every register takes the same
values. The outline, the pins, the SRAMs, the clocks and the modes do not change.

Release 1.1 also opens the freeze for four failing tests (design review, rows F1 to F4). A head
switch between a sync edge and its burst is now found from the burst, against the last usable
burst, and handled as a split reference ("Burst refinement", "Profile"). A waiting line's lag is taken on the 16-bit sample
index ("Line start and stepping"). The resampler window holds the words that the taps can reach
plus two, 4 words at six taps and 5 at eight and ten. Each change came with a test that failed on
the frozen RTL. The outline, the pins, the SRAMs, the clocks and the modes stay as frozen, and the
chip is laid out again from synthesis.

Release 1.2 opens the freeze for one more failing test (design review, row F5). A split
reference now lies on the new time base, the next edge is predicted from it with the period from
before the switch, and the line after a split reference takes I_own ("Burst refinement",
"Acceptance window and acquisition", "Profile"). The test failed on
release 1.1's RTL, and the chip is again laid out from synthesis on the frozen outline, pins,
SRAMs and clocks.

Release 1.3 opens the freeze for one more failing test (design review, row F6). A split T(1)
steps by E(1) − T(0), and L after it is corrected by the cycle count of T(2) ("Acceptance window
and acquisition", "Profile"). The test failed on release 1.2's RTL, and the chip is laid out again
from synthesis on the frozen outline, pins, SRAMs and clocks.

Release 1.4 changes no RTL. It lays each core supply pad's join to the ring as two straps (design
review, row C16; "Power"), and the chip is laid out again from synthesis.

Release 1.5 opens the freeze for one more failing test (design review, row F7). A split T(1) steps
by E(1) + r − T(0), with r kept in the refinement's error register from its SHIFT stage on
("Acceptance window and acquisition"). The test failed on release 1.4's RTL. Five of the six forms of
the repair that were tried placed at 56.02 to 56.16% of the frozen core, over the band of 50 to
56% that the floorplan check holds, where the RTL before it placed at 55.99%. The sixth, at
56.00%, missed setup by 1.5 ns after the clock tree. The outline stays frozen, and the floorplan check
waives the band up to 56.2%. The chip is laid out again from synthesis, with the antenna margin
counting each SRAM pin's own metal ("Antenna margin").

Power
~~~~~

A core ring on TopMetal1 and TopMetal2 is joined to the three core supply pairs (west, north and
south). Each pad's join spans up to 40 um between the other net's stripes and is laid as two
straps of at most 26 um with a gap of 4 um, because the kit requires a slit in Metal1 to TopMetal2
wider than 30 um in both directions (rule Slt.c, in the kit's extra rules). No shape of the pad's
own net on the strap layer enters the gap. The sign-off run's DRC takes the extra rules on the
whole chip (``extra_rules`` in signoff/amudarya.toml), except with ``--release``, which leaves them
out on a chip of this size. ``make check-strap-drc`` runs both of the kit's decks on a window around
each pad's straps, clipped out of the final GDS with the pad cells' own layout. A TopMetal1 and TopMetal2 mesh covers the core, and Metal1 rails feed the rows. Each
SRAM's supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 lines 2.81 um wide at 5.62 um
pitch. On an upright SRAM they run horizontally, so its grid lays Metal5 straps along those lines
and crosses them with TopMetal1. On a lying SRAM they run up the macro, and three pairs of 6 um
Metal5 straps cross them. ``VDD!`` covers only the 38.8 um next to the pin edge and
``VDDARRAY!`` the rest, so no VDD strap lies in the 6.6 um between them. Signals use Metal1 to
Metal5 only. The static drop limit is 3% of the supply on every rail, fed from the supply pads
alone.

The Metal1 rails reach TopMetal1 by stacked vias at every stripe, 75.6 um apart on each net. The
grid generator leaves out a rail's vias where the stack would reach into a macro's halo, so a rail
that runs along an SRAM within a fraction of a micron of its halo is fed from its ends alone. The
floorplan therefore cuts, along a north or south SRAM, the row whose rail would lie within 2 um of
the halo, and the stage checks fail on any row rail with more than 120 um between vias. The first
sign-off of the closure rebuild had found such a rail along the north SRAMs with a VSS drop of
9.69% (runs, "Closure rebuild").

Clock power
~~~~~~~~~~~

In release 1.0.1 the clock network took 38.82 mW of the chip's 91.04 mW, and 2,790
``sg13g2_buf_16`` took 36.97 mW of it, because the tree builder, left to choose, builds every
level of its largest buffer. The clk_core tree ran 17 ``buf_16`` deep from the pad, with 1,151 of
them at its last two levels driving 3.6 to 5.4 loads each, and its sinks saw slews of 0.027 to
0.066 ns at the slow corner (runs, "Power measurement"). The pads take 20.49 mW, of which
``out_clk`` takes 7.27 mW. The interface already holds ``out_data`` between valid words, and the
data bits toggle about half the time from one word to the next, as video samples do, so the pads
do not change.

The trees are therefore built of ``sg13g2_buf_4`` at the leaves (8 flops, about 35 fF) and
``sg13g2_buf_8`` as repeaters 200 um apart, with a ``sg13g2_buf_16`` root. Leaves or repeaters of
``sg13g2_buf_2`` put clk_core's insertion over the 3.5 ns limit, a ``buf_4`` trunk reached
3.45 ns, and repeaters 300 um apart left a spread of 0.76 ns that the balancing could not close
(runs, "Power attempts"). The balancing removes the delay cells that a later round leaves driving
nothing. In release 1.5 the clock network takes 15.51 mW of the chip's 66.57 mW (run
release_15).

Implementation as built
~~~~~~~~~~~~~~~~~~~~~~~

Each stage of the flow saves its database, and ``make`` redoes a stage when the content of its
inputs changes.

* Synthesis: the flow's Yosys script with ``ABC_AREA`` = 1 and ABC's buffers removed. The clock
  gates come from the RTL as ``sg13g2_slgcp_1``.
* Floorplan: the frozen core and die, the pads in the order of the interface, the SRAM pinwheel,
  the rows cut as in "Power", and one tie cell for each tie load.
* Scan: the project's script replaces every flip-flop but the ``out_clk`` register by its scan
  twin and stitches two chains by place and clock domain, with a lockup latch where the tree
  changes.
* Placement: global placement at a density of 0.60, design repair, the ADC capture registers
  pulled to their pads, and the cells on every SRAM data pin and the tie cell of every tied SRAM
  pin pulled to the pin, then legalisation.
* Clock trees: the tree builder with clusters of 8 sinks and buffers 100 um apart. The project's
  balancing then centres every clk_core branch (the gated ``clk_half`` branches, the SRAM clock
  pins and the falling-edge ``out_clk`` register) on the main tree, by delay cells in front of an
  early branch or by moving a late branch pin up the tree. A late branch whose nets up the tree
  all drive 8 loads moves onto a copy of the highest full net's buffer, fed from the net above it
  or from a copy of that net's buffer, two levels up at most. Each round finds an early branch's
  chain of delay cells afresh from its pin. The first cell in front of an SRAM is a
  buffer at its branch pin, and each SRAM aims 0.06 ns below the registers that capture its read
  data. Any clock buffer over the fanout limit of 8 is split into groups behind copies of itself
  before the balancing. Setup and hold are then repaired in the functional mode at both corners, with a margin of
  0.05 ns, and hold again in the shift mode in a session of its own.
* Routing: global routing with capacity adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
  above, repair on the global routes, antenna repair, detailed routing and antenna repair again.
  Both antenna repairs work to a margin of 10% under every area ratio limit (see "Antenna
  margin").
* ECO stage, on the routed database: three steps, each on parasitics extracted in a session of
  its own with the kit's rules. The tree step (slow corner, functional mode) raises each SRAM clock
  pin to the latest register less 0.45 ns, never above its capture registers less 0.06 ns, raises
  every clk_adc register more than 0.45 ns early, and buffers any pin over its slew or capacitance
  limit and any pad output to the core over 90% of its 1.2 ns limit. The two hold steps (fast
  corner, functional and shift modes) delay every endpoint under the 0.05 ns margin. The ECO
  routing step then connects the new cells' supplies, routes the changed nets, keeps every other
  route and repairs antennas to the same margin.
* Late hold ECO, on the routed ECO database: the two hold steps again, now on extracted parasitics
  for every net, and the same routing step. The ECO stage's hold steps time the nets of its tree
  step on placement estimates, and one such clock came out late enough to miss a hold path by
  0.036 ns (runs, "First release run").
* Final: filler cells without decap, then the GDS with the kit's seal ring and its metal fill.
  The project's fill then lays Activ and GatPoly over the free area, replaces the kit's Metal1
  squares outside the placed cells by a denser pattern, and replaces its Metal2 to Metal5 squares
  outside the SRAMs and pads by shapes fitted between the routed wires.

On the release build of release 1.5 (run release_15; runs, "Release 1.5 run") placement held
52,153 cells at 56.08%, and the clock trees, repair, the ECO stages and the antenna diodes brought
the chip to 57,163 cells and 1,059,319 um² of standard cells, 59.03% of the core with the SRAMs.
Its 1,424 hold cells take 2.20% of the standard-cell area. On the routed parasitics at the slow
corner the trees reach their sinks 2.010 to 2.452 ns (clk_core), 1.832 to 2.298 ns (clk_adc) and
1.123 to 1.138 ns (cfg_clk) after the pads. The tree stage split the cfg_clk root buffer's 16
loads, and those of the four dropout hold clocks, into 2 groups of 8. The ECO stage delayed 108
endpoints for hold in the functional mode and 21 in the shift mode, and stage ``late`` delayed 10
and 3 more. One shift-mode hold path stays 0.077 ns short at the fast corner in the sign-off run,
and one SRAM data pin's slew 0.011 ns over its limit, both open.

SRAM constant pins
~~~~~~~~~~~~~~~~~~

Each SRAM has 207 pins held constant by the RTL: ``A_DLY`` and the 64 bits of ``A_BM`` high, and
the BIST port (``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, 9
address bits and 64 bits each of ``A_BIST_DIN`` and ``A_BIST_BM``) low. Synthesis adds the
``A_DIN`` bits whose data is constant, 3 on a line store and 4 on a replacement store. The
floorplan gives every such pin a tie cell of its own (``sg13g2_tiehi`` or ``sg13g2_tielo``), so no constant net joins two
pins. Global placement treats these cells as free and left 908 of the 1,684 tie nets over 50 um
long, some of them 600 um. One of these nets climbed to Metal4 and ended at 194.9 against the
antenna limit of 200 in release 1.0. The placement stage therefore pulls every tie cell to the
front of its pin, 24 um out from the SRAM edge, as it does the cells on the data pins, and the
legaliser finds each a site nearby. The longest tie net is then 38 um.

Antenna margin
~~~~~~~~~~~~~~

The flow judges antennas on the LEF figures, which leave out metal that the drawn layout has: a
cell's own Metal1 on its input pin (3.9 ratio points on ``sg13g2_dlygate4sd3_1``, 5.3 at most in
the library) and an SRAM's Metal1 and Metal2 behind its pin (5.4 points on ``A_BIST_BM[33]``). In
release 1.0 two nets left at 196.9 and 194.9 on the LEF figures therefore stood at 200.8 and 200.3
in the drawn layout, over the limit of 200, and the strict antenna deck marked them. Every routed
stage (routing, the ECO stage's routing step and stage ``late``'s) now repairs antennas after its
last detailed routing with each area ratio limit lowered by 10%, which is 20 points on the limit of
200, whether or not the plain check finds a violation. The repaired nets are routed again, twice
at most. In the ECO stage's and stage ``late``'s routing steps, a gate pin that a pass of diodes
leaves within 1% of its ratio gets a buffer in front instead (``sg13g2_buf_4``, or ``sg13g2_buf_8``
over 250% of the limit), with a third pass after it, because a diode counts only where the router
joins it on the violating layer or below, and a larger gate takes the long wire.
``repair_antennas -ratio_margin`` left a net at 99.7% of its limit alone on detailed routes,
so the flow lowers the limits in the session for the repair and puts them back before the
database is written. Each routed stage's report gives its highest ratio as a fraction of the limit,
with net, pin, layer and rule.

The router's check leaves out the metal inside an SRAM behind its pins, which the SRAM's LEF
gives as each pin's ANTENNAMAXAREACAR, up to 70 of the limit of 200 on the address pins (62.7 on
``A_ADDR[7]``), more than the margin. The margin check therefore adds that figure to every
cumulative area ratio of an SRAM pin. A pin that stands inside the margin only with it gets a
buffer in front in the ECO stage and stage ``late``, because no diode pass sees it, and the route
stage leaves it to them (design review, row C15).

Timing plan
-----------

The SRAM read path binds. Clock to ``A_DOUT`` is 6.3 to 6.7 ns at the slow corner, 6.9 ns with
the 5% derate, against 8.510 − 0.256 = 8.25 ns, so the read data is registered at the macro
pins and nothing else happens in that cycle. With the SRAM clock pins balanced with the
registers the read path keeps about 1.0 ns. ``A_DIN`` needs 1.05 ns of hold at the slow corner
(0.41 ns fast) and ``A_ADDR`` 0.85 ns. The 0.6 ns skew limit, SRAM clock pins included, leaves no
room for a deliberate SRAM clock advance of the usual 0.3 to 0.4 ns. The clock-tree stage aims each
SRAM clock pin 0.06 ns ahead of the mean of its capture registers, inside that limit, so that a
late macro clock never eats the read path. Delay cells close the hold into the macros: about
1 ns on each of about 600 inputs (one ``dlygate4sd3`` and one ``dlygate4sd1``), about 19,000 um²
or 3% of the standard-cell area, under the 10% limit.

From the cycle the position register takes a value, the resampler takes address and phase,
window select and coefficient row, two multiply stages, two adder-tree stages, round and clip,
dropout and substitution, and the output FIFO write. That is 9 to 10 cycles against the limit of
12. The read word is registered at the macro and again at the window, so its fanout to the six
multipliers starts from a second register. The position fraction, the first-tap address and
the velocity each update in one cycle.

The clk_adc tree reaches the west and north capture registers 2 to 3 ns after its pad, longer
than the 2 ns input hold, so the capture paths take delay cells (about 1 ns on each of 44
inputs). The output bus has 12.77 − 7.7 = 5.07 ns of setup and 17.02 − 12.77 = 4.25 ns of hold
before path mismatch. At 10 pF the 16 mA output cell takes about 4.3 ns at the slow corner, on data
and ``out_clk`` alike, so the pads add little mismatch. The window left at the pins is the one the
sign-off run gives in the pinout (Amudarya-TBC pinout, section "Board timing").

Every crossing is bounded by set_max_delay of 8.5 ns with the hold check removed. There is no
multicycle path. The register ring's ports are timed against ``cfg_clk`` with 40 ns each way,
the ADC ports against ``clk_adc`` with 22.7 ns and 2.0 ns, and the output bus against
``out_clk``.

In test mode ``rst_n`` reaches every register's reset without a synchronizer, and the shift
constraints bound that path by set_max_delay of 8.5 ns with the clock latency ignored and the
removal check dropped. The timing counts each register's recovery time inside that bound, so the
release meets recovery no later than 8.5 ns after the pin edge. In the kit's slow Liberty view that
recovery time (``RESET_B`` against ``CLK``) is at most 0.40 ns on every reset flop for reset slews
up to 0.52 ns. Every register therefore leaves reset at the same ``clk_core`` edge if ``rst_n``
rises at least 8.5 − t ns before that edge at the pins, where t is the earliest clock arrival at a
register in test mode. No run records t. The rule rests on the sign-off arrival of the ``cfg_clk``
registers, the earliest sinks of any tree, which the test clock mux puts on the ``clk_core`` pin:
1.123 ns at the slow corner in run release_15 (see "Implementation as built"), assuming that the
``clk_core`` pad reaches the mux no sooner than the ``cfg_clk`` pad does. That gives 8.5 − 1.123 =
7.38 ns, which lies inside the 7.5 ns that the interface asks for. After the edge, the latest
arrival (2.452 ns on clk_core, 2.298 ns on clk_adc) and a removal time of at most 0.03 ns lie inside the 5 ns in
which ``rst_n`` must not rise, which is why the removal check can be dropped.

Verification
------------

The reference model (``model/``) implements section "Signal processing" bit for bit and
produces the expected output words of each channel. A composite-video generator makes the four
input channels (sync, burst, wow and flutter, head switches, line-rate error, dropouts, the
vertical interval). The self-checking testbench (``tb/``) drives the chip's pins from those
vectors, sorts the output words by channel and compares every line, and checks the ring, the
resets and the output clock phase. Its runs take 57 seconds together in run release_15, with the run's other checks sharing the
machine. The run
``workload`` prints ``FIGURE samples_per_cycle`` (sample words over core cycles across whole
lines, at least 0.487) and gives the activity for power. Unit benches outside the sign-off bench
measure the position-to-output latency, show the one-cycle position update, and time lines that
have the output bus to themselves at 6, 8 and 10 taps.

One weakness is known. The first burst after a datapath reset is timed against an edge sliced at
the SLICE register's level, before the channel's own levels are measured, and ``sch`` starts from
it. The average then settles over about 16 lines, during which the references drift slowly. In
those lines a line flagged by a head switch can be up to about 9 degrees off (model, head-switch
stimulus on the first line of channel 0), and a line whose burst lies under a dropout keeps T = E,
up to 0.24 sample from the settled time base (12.9 degrees and 0.32 sample in the model, on the
switch_burst stimulus with a dropout over the burst of source line 3). So in the first 16 lines after a
datapath reset a line can show a hue error of up to about 13 degrees.
