Amudarya-TBC integration notes
==============================

Amudarya-TBC takes four channels of composite video from the board's ADCs, sampled at 8fsc with
their dropout flags, and sends each line out time-base corrected on one 16-bit bus with a
forwarded clock, for a capture FPGA to sort by channel. You program it and read its status over a
serial register ring that can be daisy-chained through several chips. The pins and their
functions are defined in the interface description, and the pad positions and the timing at the
pins in the pinout (Amudarya-TBC pinout, sections "Pads" and "Board timing").

Supplies
--------

The chip has a core supply and a pad ring supply, each on three pad pairs.

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Nominal
     - Timed from, to
   * - ``VDD``
     - ``sg13g2_IOPadVdd`` on the west, north and south sides
     - 1.2 V
     - 1.08 V at 125 °C, 1.32 V at −40 °C
   * - ``VSS``
     - ``sg13g2_IOPadVss`` beside each ``VDD`` pad
     - 0 V
     -
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``, one on the east side and two on the south side
     - 3.3 V
     - 3.0 V at 125 °C, 3.6 V at −40 °C
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss`` beside each ``IOVDD`` pad
     - 0 V
     -

The three core supply pairs feed a core ring on TopMetal1 and TopMetal2, and the core grid is
judged with the supply pads as its only sources. Each pad joins the ring by two straps of at most
26 um, which the kit's slit rule (Slt.c) allows without slits. In sign-off run release_15 the
static drop was 0.76% (9.16 mV) against a limit of 3% (runs, "Release 1.5 run").

Power-up and reset
------------------

``rst_n`` resets the whole chip. It takes effect as soon as it is low, and its release reaches each
clock domain through a synchronizer on that domain's clock. A domain whose clock is stopped
therefore stays in reset until its clock runs. Bring the chip up in this order:

1. Ramp both supplies with ``rst_n`` low and ``test_mode`` and ``scan_en`` tied low.
2. Start ``clk_core``, ``clk_adc`` and ``cfg_clk``. They are asynchronous to each other and need no
   order among themselves.
3. Release ``rst_n``. The registers, the coefficients included, now hold their reset values, and
   CONTROL is 0, so the datapath already runs with the linear-interpolation coefficients.
4. Wait four ``cfg_clk`` cycles (400 ns) before the first ring transfer.
5. Program the chip as described below, and release ``core_reset`` last.

After ``core_reset`` clears, each channel restarts acquisition and sends nothing until it holds
three new references. The first line it sends is line 1. A channel counts as locked, in STATUS, once
its measurement has accepted two sync edges in a row.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``clk_core``
     - 117.5 MHz, 20 MHz in scan shift
     - 8.510 ns, 50 ns
     - board
   * - ``clk_adc``
     - 28.636 MHz
     - 34.920 ns
     - the board oscillator that also clocks the ADCs
   * - ``cfg_clk``
     - 10 MHz
     - 100 ns
     - the host of the register ring
   * - ``out_clk``
     - 58.75 MHz
     - 17.020 ns
     - the chip, ``clk_core`` / 2, forwarded with the output bus

The timing sets aside 3% of each period as setup uncertainty and 50 ps for hold, and it assumes a
1.0 ns transition at the input pins. ``clk_adc`` must stay below ``clk_core`` / 4 (29.4 MHz),
because the sample FIFO overflows beyond that rate.

A clock can stop, with these results:

.. list-table::
   :header-rows: 1

   * - Clock stopped
     - Result
   * - ``clk_core``
     - The datapath, the output bus and ``out_clk`` stop. The sample FIFO fills and further samples
       are lost, so the channels lose lock and reacquire when the clock returns. A ring command
       that is loaded meanwhile cannot reach the register file, and later ``cfg_load`` pulses are
       ignored until the command has been acknowledged.
   * - ``clk_adc``
     - No sample enters. Pack waits on the empty sample FIFO and duplicates nothing. When the clock
       returns, the measurement sees the gap as a jump in the line timing and treats it by its
       acceptance window, as for a tape edit.
   * - ``cfg_clk``
     - Only the ring stops, and the segment holds its bits. Stopping ``cfg_clk`` between transfers
       is a normal way to keep the segment still. The eight cycles between two ``cfg_load`` pulses
       count running ``cfg_clk`` edges, because the acknowledge of a command returns on them.

Programming over the ring
-------------------------

The ring is a 32-bit shift segment in each chip, from ``cfg_in`` to ``cfg_out``. You shift 32 bits
per chip on the chain, most significant bit first, and then pulse ``cfg_load`` for one
``cfg_clk`` edge. At that edge each chip takes its segment as a command and loads the response to
its previous command in its place. ``cfg_load`` pulses must be at least eight ``cfg_clk`` cycles
apart, which a transfer of 32 bits per chip already gives.

.. list-table:: Command words
   :header-rows: 1

   * - Purpose
     - Command
   * - Set ``core_reset``
     - ``0x80000001`` (write, CONTROL, 1)
   * - Clear ``core_reset``
     - ``0x80000000``
   * - Write coefficient of row r, tap t
     - ``0x80000000`` + (``0x1000`` + 16 × r + t) × 65,536 + the value as 12-bit two's complement
   * - Read ID
     - ``0x00070000``
   * - Read STATUS
     - ``0x00010000``

The resampler uses 16 rows of six taps, so a full filter is 96 writes. The values are 12-bit two's
complement, with 2048 standing for 1.0, and the rows are the symmetric half of a 32-phase
prototype (interface, "Registers"). With one chip on the chain and ``cfg_clk`` at 10 MHz, each
write takes 33 cycles, so a filter loads in about 0.32 ms.

Load the coefficients with ``core_reset`` set. The coefficient bank is reset only by ``rst_n``, so
it keeps its values through ``core_reset`` and accepts writes during it, and the ring works
normally while the bit is set, including the write that clears it. You can also write coefficients
while video runs. Each output sample then uses one consistent value of each coefficient, but the
lines sent during the load see the filter change tap by tap.

Reading status
--------------

A read takes two transfers. The command is loaded at one ``cfg_load``, and its response is loaded
into the segment at the next one and shifts out during the following transfer. A response word
carries 1 in bit 31 for a read, the address in bits 30:16 and the data in bits 15:0.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Use on the board
   * - ID
     - ``0x0007``
     - reads ``0x7BC1``, a first check of the ring after reset
   * - STATUS
     - ``0x0001``
     - bits 3:0 channel locked, bits 7:4 a line of the channel was dropped since the bit was last
       cleared
   * - CONTROL
     - ``0x0000``
     - bit 0 ``core_reset``, bit 1 ``adc_reset``

The dropped bits are sticky. You clear them by writing 1 to them, and a line dropped in the same
cycle as the clear keeps its bit set. The other registers and their reset values are listed in the
interface description (section "Registers").

Output words at the capture FPGA
--------------------------------

Capture ``out_data``, ``out_valid`` and ``out_line_start`` on the rising edge of ``out_clk``. The
bus carries at most one word per ``out_clk`` cycle, and a word is present only where
``out_valid`` is high. ``out_line_start`` is high exactly with header words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Header word (``out_line_start`` = 1)
     - Sample word
   * - 15
     - 1
     - 0
   * - 14:13
     - channel
     - channel
   * - 12
     - predicted: no sync edge was accepted for the line's start reference
     - substituted from two lines back
   * - 11
     - linear profile (head switch or predicted reference)
     - unrepaired: in a dropout with no valid replacement
   * - 10
     - overrun: a line of the channel was dropped since its previous header
     - 0
   * - 9:0
     - line number, modulo 1024
     - sample, unsigned, on the scale of the ADC codes

Lines of the four channels interleave word by word, so sort the words by bits 14:13. Each channel's
line is a header followed by 910 samples in order. A line is sent whole or not at all, and the line
number rises by one from header to header unless the overrun bit marks dropped lines. At the nominal
line rate the bus is 97.6% full. Up to 1% from nominal every line is sent, and beyond about 2.4%
fast the chip drops whole lines.

``out_clk`` starts after ``rst_n`` rises, because its register and the toggle behind it leave reset
through the ``clk_core`` reset synchronizer. Its first rise follows the falling ``clk_core`` edge
after the third rising edge that comes after the release (the fourth if the release falls too close
to the first), within five ``clk_core`` cycles of ``rst_n``. From then on it runs whenever
``clk_core`` runs, including during ``core_reset`` and ``adc_reset``. Without a word to send,
``out_valid`` is low and ``out_data`` keeps its last value. During a datapath reset ``out_data`` is
0.

Dropout flags
-------------

Drive ``adc_dropout[c]`` high while channel c's RF envelope is in a dropout. The flags are sampled
on ``clk_adc`` with the ADC data and have the same board timing. The chip keeps one flag for each
group of six samples of a channel in its line store, so a flag on any one sample marks the five
others of its group too. An output sample whose taps touch a marked group is in the dropout, and so
are the GUARD output samples after it (4 after reset). Such a sample is replaced from two lines back
and marked substituted, or, where the chip holds no valid line n − 2, sent as resampled and marked
unrepaired. A sync edge under a flag is not used, so the line takes a predicted reference and a
linear profile, which its header shows.

Test mode and scan
------------------

Tie ``test_mode`` and ``scan_en`` low on a board that does not test the chip. ``test_mode`` must be
static while ``clk_core`` runs. With it high, all registers run from the ``clk_core`` pin, the
``clk_adc`` and ``cfg_clk`` pins are not used, and the internal resets follow ``rst_n`` directly.
With ``scan_en`` high as well, two scan chains shift on the rising edge of ``clk_core`` at up to
20 MHz, chain i from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Length in shift cycles
     - Registers
     - Lockup latches
   * - 0
     - 4,473
     - 69 on ``cfg_clk``, 18 on ``clk_half``, 236 on ``clk_adc``, then 4,150 on ``clk_core``
     - 3, where the chain passes from ``cfg_clk`` to ``clk_half``, from ``clk_half`` to
       ``clk_adc`` and from ``clk_adc`` to ``clk_core``
   * - 1
     - 4,474
     - 4,474 on ``clk_core``
     - none

A bit set up at ``scan_in[i]`` for a rising edge appears at ``scan_out[i]`` after as many
rising edges as chain i is long. The lockup latches (``sg13g2_dllrq_1``) are transparent while the clock of the
launching domain is low, so the next domain's registers can take their clock later without a hold
race. The falling-edge register behind ``out_clk`` is held out of the chains. These lengths are the
ones the scan shift check measured on the final netlist of the database of run release_15. It shifts
a lone one, a lone zero and a pseudo-random run through both chains, in a four-state and a two-state
simulation. The check holds ``rst_n`` low with ``test_mode`` and ``scan_en`` high, releases it and
then shifts, and you can use the same order on the tester. The tester timing in scan shift is given
in the pinout (section "Board timing").

Power
-----

Sign-off run release_15 puts the chip at 66.57 mW in the functional mode at the typical corner
(1.2 V core, 3.3 V pad ring, 25 °C). The activity comes from the bench run ``workload`` (four
channels at the nominal rate, 1.13 ms of operation) simulated on the final netlist without cell
delays. The outputs are loaded by 10 pF each.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Clock network
     - 15.51
   * - Registers
     - 20.75
   * - Combinational logic
     - 6.37
   * - SRAMs
     - 1.85
   * - Pads
     - 22.09
   * - Total (35.07 internal, 31.49 switching, 0.02 leakage)
     - 66.57

The figure will change with the next rebuild, so take it from the final sign-off run.

Open items and what was not checked
-----------------------------------

The chip is signed off: run release_2 (runs, "Second release run") ends SIGNOFF PASS, and the
two items that run release_1 left open (an ``adc0_data[2]`` hold miss in scan shift and a 16-load
``cfg_clk`` root buffer) pass in it. Run release_3 (runs, "Third release run") rebuilt the same
flow on another machine and gave the same sign-off figures. Release 1.0.1 (run release_101; runs,
"Release 1.0.1 run") adds the antenna repair margin and ends SIGNOFF PASS with the strict antenna
check clean. Release 1.1 (run release_11; runs, "Release 1.1 run") adds four repairs of the
signal processing, clock gates and lighter clock trees, and ends SIGNOFF PASS with the strict
antenna check clean. Release 1.2 (run release_12; runs, "Release 1.2 run") repairs the prediction
after a head switch between a sync edge and its burst and ends SIGNOFF PASS with the strict
antenna check clean. Release 1.3 (run release_13; runs, "Release 1.3 run") repairs the period
taken after a head switch on the second line after a restart and ends SIGNOFF PASS, but the
strict antenna check marks one gate inside an SRAM. Release 1.4 (run release_14; runs, "Release
1.4 run") lays each core supply pad's join as two straps, so that the kit's slit rule holds, and
runs the kit's extra DRC rules on the whole chip; it ends SIGNOFF PASS, and the strict antenna
check marks the same gate. Releases 1.0 to 1.3 lay each join as one strap up to 40 um wide, which
breaks the slit rule. Release 1.5 (run release_15; runs, "Release 1.5 run") repairs the period
taken after a head switch that follows a change of tape speed and the antenna margin at the SRAM
pins. Its strict antenna check finds no marker, but its sign-off run ends SIGNOFF FAIL on one hold
path of 0.077 ns in shift mode at the fast corner and one SRAM pin's slew, so it is not signed
off, and release 1.4 is the last signed-off layout. The figures in these notes and the board
timing in the pinout come from release 1.5.

These were not checked, by the project or by the sign-off run:

* The SRAM timing, its power and its fast-corner behaviour rest on the kit's Liberty views alone,
  and the fast view is characterised at −55 °C where the cells are at −40 °C. Inside the SRAMs,
  the I/O cells and the bond pads, DRC and LVS see only black boxes. The SRAMs' BIST inputs are
  tied low, so the chip offers no memory test, and the scan chains hold flip-flops only.
* No order between the core and pad ring supplies, and no input or output levels of the pads, are
  stated or checked by the project.
* The 10 pF board load lies beyond the Liberty capacitance limit of every output cell, so each
  output pin is held to the range of its delay tables and its output slew is not judged.
* The static drop leaves out the current of the pads themselves, and ``IOVDD`` and ``IOVSS`` are not
  analysed. The power is not split between the supplies, and it leaves out glitch power, because the
  activity comes from a simulation without cell delays.
* Scan shift is the only test mode that is timed. The capture cycle and the switching of
  ``scan_en`` are not timed, because the shift constraints hold ``scan_en`` high. The netlist was
  proved equivalent to the RTL only with ``scan_en`` and ``test_mode`` low.
* The sign-off antenna check does not judge the inputs of the bond pads and the output cells, whose
  LEF has no antenna figures. The project's strict antenna check on the GDS of release_15 finds no
  marker. Every net stands at most at 89.6% of its limit on the LEF figures, each SRAM pin's own
  metal counted.
* The sign-off DRC ran the kit's extra rules on the whole chip in release_15, with the kit's cells
  as black boxes. ``signoff run --release`` leaves the extra rules out on a chip of this size. The
  kit's two decks were run on the cells' own layout only in the six windows around the pad joins
  (``make check-strap-drc``).
