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

The repair (commit d826a38) extends T̂ from an anchor. A split reference anchors at E moved by
the burst's move since the last usable burst and by that burst's refinement against ``sch``, so
the anchor lies on the refined new time base to the nearest subcarrier cycle. The step stays
the period from before the switch until a measured reference follows, and a predicted reference
issued before then is marked split, so that its line is placed from the next reference. A line
whose T(n−1) is split is linear and takes I_own. The plan's "Acceptance window and acquisition"
and "Profile" give the rules, and design review row F5 the test.

The burst gives the switch only modulo 8 samples. With a switch of 4 samples or more and the
next edge predicted, the anchor can lie one subcarrier cycle from the edge's true place, and
only the switch line is then placed 8 samples off, with its hue kept.

Test case
~~~~~~~~~

Bench run ``switch_burst`` gains eight switches between the edge and the burst in source lines
71 to 106 (J = +5, −3, −6, +6, +3, −5, −3, +4 at 4 to 140 samples after the edge). Samples −20
to 39 around the sync edge of the first line after lines 71, 81, 91 and 101, and of the second
line after lines 76, 86, 96 and 106, are flagged. The run grows from 66 to 111 source lines, and
the testbench's expected depth per channel from 2^16 to 2^17 words to hold its 104 lines.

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
   * - after the repair (d826a38)
     - 24 of 24 within
     - 0.9 degrees; switch lines 71 and 81 at −7.99 and +7.98 samples, one cycle

A scratch walk over every sent line from source line 64 to 110 with the repaired model found
every line within 1.7 degrees and 0.03 sample of the run without switches, except those two
switch lines. The first 59 expected lines of channel 0 and the first 120,120 ADC words are
unchanged, and every other run regenerates byte for byte, so the model change alters no earlier
expected word.

Bench and unit check
~~~~~~~~~~~~~~~~~~~~

Release 1.1's RTL (762e6f1) with the new vectors and testbench (bench_old32)::

   fail run/test=switch_burst: BENCH FAIL: stopping after 8 errors, after: channel 0 epoch 0: 104 expected lines
   ERROR at 4893.460 us: MISMATCH channel 0 line 32 alignment 2 word 1: got 0x0097 expected 0x0045

Line 32 is source line 71, the first new switch. The repaired RTL passes 17 of 17 (bench_32,
48 s of runs against 46 s before). That run was on the working tree before one wire of
``tbc_measure_refine.v`` was rewritten to the same value at 10 bits for lint, and CI runs the
bench again on d826a38. The testbench first stopped on the longer run with "expected
word count 94744 of channel 0 epoch 0 is not whole lines or too large", which led to the deeper
expected store.

The measurement unit check's own reference follows the new rule, and its stimulus has eight
switches followed by a flagged sync edge on channels 0 to 2. On release 1.1's RTL it differs
at the predicted references after a switch (channel 0 event 27, channel 1 event 40, channel 2
event 30), and it passes on d826a38. With the refinement term left out of its reference it
fails on the repaired RTL (channel 0 event 27, channel 1 event 40, channel 2 event 37).

Not checked or not changed
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A switch of exactly 4 samples with the next edge predicted can go either way at the 11-bit
  wrap. In a scratch run J = +4 at 72 samples was placed one cycle off and J = +4 at 140 exactly.
  The case's small switches with a predicted next edge are ±3 samples.
- The bench's runs take 48 s against the 40 s that the sign-off command notes as slowing gate
  simulation and mutants.
- The profile's unit benches were not extended for the new profile rule, which only the bench
  run exercises.
