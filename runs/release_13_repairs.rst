Repairs for release 1.3
=======================

Split T(1) after a restart
--------------------------

Release 1.2 keeps the hue at a head switch between a sync edge and its burst, except on the line
that carries the second reference after a restart of the channel's acquisition. There T(1) is
split and two rules took a period that the references do not give:

- In SECOND, a split R stepped by T̂ − T_prev, which there is the nominal period. On a tape off
  speed by a fraction d a predicted T(2), and with ``after_split`` also a predicted T(3), lay
  about 1,820 × d samples from its edge.
- L started as T(2) − T(1), which a split T(1) gives only to a whole subcarrier cycle. After a
  switch of more than 4 samples line 1 was linear with a slope 8 samples off over the line.

The repair steps a split T(1) by E(1) − T(0), whose ends are both timed on the time base before
the switch, so T̂(2) = T(1) + E(1) − T(0). A measured reference issued while ``after_split`` holds
carries the whole cycles c (modulo 4, −2 to 1) by which it lies from T̂, and L after a split T(1)
starts as T(2) − T(1) − 2048 × c. The plan's "Acceptance window and acquisition" and "Profile" give
the rules, and design review row F6 the test.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``tbc_measure_refine``
     - input ``second``; in stage STEP a split reference in SECOND steps by
       {edge_index − 1, edge_fraction} − last_time
   * - ``tbc_measure``
     - output ``ref_cycle``, bits 12:11 of job_time − T̂ + 1024 on a measured reference while
       ``after_split`` holds, else 0
   * - ``tbc_profile``
     - input ``ref_cycle``; interval_first less ref_cycle × 2048

The floorplan check
~~~~~~~~~~~~~~~~~~~

Release 1.2 placed at 55.91% of the core (cells 939,812 um²), against the project's band of 50 to
56%, which leaves 3,600 um². ``make check-floorplan`` at CI's 6 threads on the two forms tried:

.. list-table::
   :header-rows: 1

   * - Form
     - Synthesized logic, no ABC buffers
     - Cells at placement
     - Utilization
     - Run
   * - cycle count from the 13-bit time difference (commit 851bb24)
     - 740,028 um²
     - 943,149 um²
     - 55.99%
     - fp_36a
   * - cycle count from the whole-sample difference (bits 12:8)
     - 741,910 um²
     - 945,128 um²
     - 56.04%, fails
     - fp_36b

The smaller form synthesized 1,900 um² larger, so the difference between the two lies in the
synthesis, not in the logic. The first form is kept. The band now has about 260 um² to spare.

Test case
~~~~~~~~~

The bench holds twelve runs at most, so the case extends bench run ``switch_burst`` on its
channel 0 rather than adding a run. Eight groups follow the run's first 111 lines. In each, the
sync edges of source lines s − 5 to s − 2 are flagged from 20 samples before to 39 after the 50%
point, so the channel predicts three references and restarts at the fourth. The edges of lines
s − 1 and s become references 0 and 1, and the switch lies between the edge and the burst of
line s. Four groups run at the nominal rate with the edges after measured (s = 119 to 146,
J = +4.0, −4.6, +5.4, −6.0). The tape then runs 0.89% slow from source line 151, and four groups
follow from s = 200 (J = +3.0, −3.0, +2.6, −3.4), with the edge of the first or the second line
after flagged in turn. The run grows from 111 to 235 nominal lines, and the testbench's expected
depth per channel from 2^17 to 2^18 words.

The generator first checks that each group restarts the channel between the edges of lines
s − 2 and s − 1 and that references 0 and 1 lie at the edges of lines s − 1 and s (within 4
samples in the run, reference 1 split in all eight). Lines s to s + 3 are then judged against the
same video with the same flagged edges and no switches: the hue alternation within 10 degrees,
the luma steps within 0.25 sample and the chroma amplitude within 5%.

.. list-table::
   :header-rows: 1

   * - Model
     - Judged lines beyond a limit
     - Worst
   * - release 1.2 (ae1d61d)
     - 13 of 32
     - −158.3 degrees, −3.53 samples and 0.202 of the chroma (source 119); +9.20 samples and
       0.166 of the chroma on the slow tape
   * - 851bb24
     - 0 of 32
     - −2.0 degrees, −0.07 sample, chroma 0.998 to 1.010

Against release 1.2's vectors the first 94,744 expected words of channel 0 (104 lines) and the
first 202,020 ADC words are unchanged, and every other run regenerates byte for byte.

A first form of the case changed the tape speed four lines before the first slow group and went
on to a tape 0.71% fast. Its slow and fast groups failed even on the repaired model (up to
+0.89 sample and 34 degrees at four lines after the change, 4.3 samples after the change to
fast). After a speed change the burst distance moves by up to 2.4 samples and ``sch`` follows it
over some 16 lines. T(0) = E(0) + (e >>> 4) then carries that lag, so E(1) − T(0) is off by it
while T(1) − T(0) of the same restarts without a switch is not. The final case lets the tape
settle for 49 lines before the first slow group.

Bench and unit check
~~~~~~~~~~~~~~~~~~~~

Release 1.2's RTL (ae1d61d) with the vectors and testbench of 851bb24 (bench_old36)::

   fail run/test=switch_burst: BENCH FAIL: stopping after 8 errors, after: channel 0 epoch 0: 203 expected lines
   ERROR at 7947.375 us: MISMATCH channel 0 line 1 alignment 2 word 1: got 0x0041 expected 0x00f0

Line 1 there is source line 119, the first new switch. The RTL of 851bb24 passes 17 of 17
(bench_36). The two benches ran side by side at 4 cores each and took 72 s of runs in all.

The measurement unit check's stimulus gains a restart followed by a split T(1) on channel 0
(J = +5), channel 1 (J = −6) and channel 2 (J = −3, with the next edge flagged), and its events
carry the cycle count. It passes on 851bb24. With the SECOND step taken out of the RTL it differs
at channel 2 event 24 (a predicted reference 221 units off), and with the cycle count held at 0 at
channel 1 event 21 and channel 2 event 29.

Not checked or not changed
~~~~~~~~~~~~~~~~~~~~~~~~~~

- After an abrupt change of tape speed, while ``sch`` settles, the step E(1) − T(0) of a split
  T(1) carries T(0)'s refinement, up to about a sample four lines after a change of 0.89%. The
  step T(1) − T(0) less the burst's move would not, but needs another adder, which the
  utilization band does not leave room for. The bench's slow tape settles first.
- A switch of exactly 4 samples with the next edge predicted can still fall either way at the
  11-bit wrap.
- The profile's unit benches were not extended. Only the bench run and the measurement unit
  check exercise the new rules.
- The bench's runs take longer than the 40 s that the sign-off command notes as slowing gate
  simulation and mutants; switch_burst alone now simulates 15 ms.
