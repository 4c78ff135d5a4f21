Repairs for release 1.2
=======================

Prediction after a split reference
----------------------------------

Release 1.1 handles a head switch between a sync edge and its burst as a split reference, whose
T = E is timed on the time base before the switch. The next edge was predicted as 2T − T_prev,
which extends that old time base. When the sync edge of the first or the second line after the
switch line lay under a dropout flag, its predicted reference was J samples off the new time
base, and the lines around it were sent up to half a subcarrier cycle off. The line after a split
could also take I_prev, an interval that spans the switch.

The repair puts a split reference on the new time base. It is issued at T = E + j, where j is
the burst's move since the last usable burst plus the refinement that burst takes against
``sch``, to the nearest subcarrier cycle. The step to the next edge stays the period from before
the switch until a measured reference follows, and a predicted reference issued before then is
marked split, so that its line is placed from the next reference. A line whose T(n−1) is split is
linear and takes I_own, and L starts as T(2) − T(1) when T(1) is split. The plan's "Burst
refinement", "Acceptance window and acquisition" and "Profile" give the rules, and design review
row F5 the test.

The burst gives the switch only modulo 8 samples. With a switch of 4 samples or more and the
next edge predicted, a split reference can lie one subcarrier cycle from the edge's true place,
and only the switch line is then placed 8 samples off, with its hue kept.

First form, and the floorplan check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit d826a38 kept the issued T = E and formed an anchor A = E + j beside it for the
prediction, with its own time and address. CI at d826a38 (run ci_32) failed on the floorplan
check of the placed design::

   FAIL  utilization: 56.19 % of 3828986 um2 (cells 950847 um2, SRAMs 1200819 um2), allowed 50 to 56 %

762e6f1 placed at 55.85% (cells 937,778 um²), so the repair had added 13,069 um². Computing the
anchor in place, without its registers, still gave 56.02% (make check-floorplan at 10 threads).
The profile reads no split reference's time except for the first L, so commit 31b887b issues the
split reference at E + j itself, formed by the refinement's existing adders, shares the phase
subtractor between e and the last burst's refinement, and leaves ``sch`` alone by not loading
it. make check-floorplan at CI's 6 threads then gave 55.91% (cells 939,812 um²).

.. list-table::
   :header-rows: 1

   * - Commit
     - Cells at placement
     - Utilization
     - Run
   * - 762e6f1 (release 1.1 RTL)
     - 937,778 um²
     - 55.85%
     - ci_final7
   * - d826a38 (anchor registers)
     - 950,847 um²
     - 56.19%, fails
     - ci_32
   * - working tree (anchor without registers)
     - 944,323 um²
     - 56.02%, fails
     - check-floorplan, 10 threads
   * - 31b887b (split reference on the new time base)
     - 939,812 um²
     - 55.91%
     - check-floorplan, 6 threads

Test case
~~~~~~~~~

Bench run ``switch_burst`` gains eight switches between the edge and the burst in source lines
71 to 106 (J = +5, −3, −6, +6, +3, −5, −3, +4 at 4 to 140 samples after the edge). Samples −20
to 39 around the sync edge of the first line after lines 71, 81, 91 and 101, and of the second
line after lines 76, 86, 96 and 106, are flagged. The run grows from 66 to 111 source lines, and
the testbench's expected depth per channel from 2^16 to 2^17 words to hold its 104 lines. The
first form of the testbench stopped on the longer run with "expected word count 94744 of channel
0 epoch 0 is not whole lines or too large".

The generator's hue check (lines s − 1 to s + 1 of each switch against the alternation from
s − 2 and s + 2, within 10 degrees, and the picture within 0.25 sample of the run without
switches):

.. list-table::
   :header-rows: 1

   * - Model
     - New switches' judged lines
     - Worst
   * - before the repair (762e6f1)
     - 21 of 24 beyond the limit
     - −150.7 degrees (source 77), picture +5.98 samples (source 82)
   * - 31b887b
     - 24 of 24 within
     - 0.4 degree and 0.02 sample; switch lines 71 and 81 at −7.99 and +7.99 samples, one cycle

A scratch walk over every sent line from source line 64 to 110 with the model of 31b887b found
every line within 0.3 degree and 0.02 sample of the run without switches, except those two
switch lines. Against 762e6f1 the first 59 expected lines of channel 0 and the first 120,120
ADC words are unchanged, and every other run regenerates byte for byte.

Bench and unit check
~~~~~~~~~~~~~~~~~~~~

Release 1.1's RTL (762e6f1) with the vectors and testbench of 31b887b (bench_old32b)::

   fail run/test=switch_burst: BENCH FAIL: stopping after 8 errors, after: channel 0 epoch 0: 104 expected lines
   ERROR at 4893.460 us: MISMATCH channel 0 line 32 alignment 2 word 1: got 0x0097 expected 0x0045

Line 32 is source line 71, the first new switch. The RTL of 31b887b passes 17 of 17 (bench_32b,
42 s of runs against 46 s before). The same held for the anchor form (bench_old32 and bench_32).

The measurement unit check's own reference follows the new rule, and its stimulus has eight
switches followed by a flagged sync edge on channels 0 to 2. On release 1.1's RTL it differs at
the predicted references after a switch (channel 0 event 27, channel 1 event 40, channel 2 event
30), and it passes on 31b887b. It also failed, as it must, with the refinement term left out of
its reference on the anchor form of the RTL.

Not checked or not changed
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A switch of exactly 4 samples with the next edge predicted can go either way at the 11-bit
  wrap. In a scratch run J = +4 at 72 samples was placed one cycle off and J = +4 at 140 exactly.
  The case's small switches with a predicted next edge are ±3 samples.
- A split reference in SECOND steps by the nominal period, because T̂ − T_prev is nominal there.
  A switch on the line after acquisition with the next edge predicted on an off-speed tape is
  not in any test.
- The bench's runs take 42 s against the 40 s that the sign-off command notes as slowing gate
  simulation and mutants.
- The profile's unit benches were not extended for the new profile rules, which only the bench
  run exercises. No run has a split T(1), so the L start after it is not exercised.
