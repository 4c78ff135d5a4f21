Repairs for release 1.1
=======================

Three failing cases against release 1.0.1's RTL were repaired in the plan, the model and the RTL
(design review, rows F1 to F3), and a fourth against the repaired RTL (row F4), each with a test
that fails before the repair. This record holds
the test runs that decided them and the candidate layouts of the repaired RTL. No ``make signoff``
of these commits has run.

Tests before and after
----------------------

The bench vectors were regenerated from the repaired model at commit 4e3080c. The ten runs that
were there before came out byte for byte. ``relock`` gained lines 9 to 12 and ``switch_burst`` is
new. The sign-off bench (``signoff run --only bench``) then ran on the repaired RTL and, in a
scratch worktree, on release 1.0.1's RTL (commit 258de4f) with the same vectors.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - bench_main2
     - repaired (4e3080c)
     - PASS, 17 of 17 items, throughput 0.4874
   * - bench_oldrtl
     - release 1.0.1's
     - FAIL, 15 of 17: ``relock`` and ``switch_burst``
   * - bench_main3
     - fetch pipelined (ce720d0)
     - PASS, 17 of 17, throughput 0.48739
   * - bench_mut91
     - 713cc32 with a restart that keeps ``burst_last_valid``
     - FAIL, ``switch_burst``
   * - ci_main2
     - whole 1.1 RTL (a1c59e8), lock, design, bench, mutants, coverage
     - PASS; mutants 27 of 30 and 19 of 20

On release 1.0.1's RTL the bench reports, for example::

   ERROR at 1031.026 us: MISMATCH channel 1 line 10 alignment 2 header: got 0xa009 expected 0xbc0a

which is the lapped line 9 sent where it must be dropped, with the next header's overrun bit
missing. ``switch_burst`` stops after 8 errors on the lines that start at a switch.

The model's own check of ``switch_burst`` (``model/generate.py``) measures each line's chroma phase
over the picture against the alternation and the picture's place against a run without the
switches. Before the repair the line starting at a switch was 153 to 180 degrees and 3.3 to
4.6 samples off. After it every line is within 0.6 degrees and 0.05 sample.

The first mutant run on the repaired RTL (ci_main, commit 4e3080c) left a new control survivor:
a restart that does not clear ``burst_last_valid``. ``switch_burst`` was extended by a restart
from SECOND whose next edge meets the stale burst distance (commit 713cc32); the model with that
mutation changes 383 of 31,885 expected words, and bench_mut91 fails on the RTL mutant. The other
survivors are the three of earlier runs (runs, "Third mutant runs") and the control mutant that
loads ``predicted_held`` outside the fetch state, beside the one that loads the intervals there.

The resampler's unit bench gained the scenario ``alone``, which times lines that have the bus to
themselves. On release 1.0.1's RTL: 913 ``clk_half`` cycles at 6 taps, 934 to 935 with 21 idle
slots at 8 taps, and up to 1,070 with about 155 idle slots at 10 taps. After the window repair:
912 to 913 at 6, 8 and 10 taps with no idle slot between sample words. CI runs it at the three tap
counts (``make unit-fast``, 46 s).

The measurement unit check (``tests/unit/measure/check_measure.py``) has a switch between the edge
and the burst on channel 0 and expects one split reference. It passes on the repaired RTL and
fails on a copy whose refinement never splits::

   FAIL: channel 0 differs at event 20: rtl [('ref', 9369676, 2808, 0, 0), ...] reference [('ref', 9369676, 2808, 0, 1), ...]

Candidate layouts
-----------------

Each candidate is ``make final`` in a fresh clone, with flow figures only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Placement
     - Routing
   * - cand2
     - 4e3080c
     - 49,843 cells, 55.10%; clk_core −1.02 ns
     - stopped in the tree stage
   * - cand3
     - ce720d0
     - 50,309 cells, 55.27%; clk_core +0.58 ns
     - 0 markers, setup +0.267 ns, antenna 88.1% of its limit
   * - cand4
     - a1c59e8
     - 51,175 cells, 55.86%; clk_core +0.21 ns
     - 0 markers, setup +0.546 ns; 3 nets over their antenna limit, 1 after stage late
   * - cand6
     - b591bf7 (RTL of a1c59e8)
     - as cand4
     - 0 markers, setup +0.363 ns, antenna 89.6% of its limit; ``make check-tree`` passes

cand2's worst path ran from the profile engine's channel select through T(n+1) − L, the address
move and its reduction modulo 3,072 into the divider's remainder::

   u_core.u_profile.remainder[11]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.88    8.90   -1.02 (VIOLATED)

Commit ce720d0 registers the base address and the move in the fetch state and reduces them in a
new state, one cycle later. cand3 then met clk_core at placement. The out_clk group stays negative
at placement in every run, because the forwarded clock's latency is not counted before the tree.
cand4 adds the window's fourth word per channel, 260 flops and 4 clock gates, and its tightest
clk_core path at placement is the resampler's word selection.

cand4 ran ``make final`` to the GDS (8 threads, 05:28 to about 08:00) and is not releasable. Two
checks fail on its stage-late database with the flow's parasitics:

* ``make check-tree``: clk_core skew 1.719 ns (sinks 1.217 to 2.936 ns) against 0.6, insertion
  2.936 ns, clk_adc 0.544 ns, cfg_clk 0.012 ns, hold cells 2,692 (4.11%). The tree stage's
  balancing stopped with sinks at 1.442 to 3.219 ns, unchanged from round 12 to 16 with 10
  branches delayed and none raised. The earliest sinks are the measurement unit's gated tracking
  registers (``g_track``) and the latest the profile's gated waiting-line registers. cand3, the
  same flow without the window repair, balanced to 1.985 to 2.454 ns after its ECO tree step
  (skew 0.468 ns), so the window's extra word gates are the change that the balancing no longer
  settles. Its cause is not found yet.
* Antennas: the route stage's two repair passes took 92 nets over the margin to 3 (465.5% of the
  limit), the ECO stage left one, ``core_adc_dropout[3]`` at a hold cell's input, at 145.6%
  (291 against 200 on Metal2), and stage late's two passes left it there. The net has six diodes,
  one 3.8 um from that input, and 249 um of Metal2. A scripted trial on the stage-late database
  (outside the repository) that destroyed the net's wires, routed it again globally with jumper
  repair only and routed it in detail left the same 145.6%.

With its own workload activity (from a scratch ``signoff --only power`` on its tree database,
which then stopped for want of routed nets, as for cand1) cand4's power estimate is 66.49 mW at
the tree stage and 66.08 mW on its stage-late database with the flow's parasitics, against
70.0 mW. Setup is met at every routed stage (+0.549 ns after stage late).

Tree balancing after cand4
--------------------------

Read in cand4's tree database: the measurement unit's clock gate for ``g_track[0]`` hung on the
pad's own net with no delay cell in front, although the balancing had delayed that branch in every
round. A branch delayed in one round and raised in a later one moves above its old chain of balance
cells; ``delay_branch`` remembered the chain's far end and kept putting cells in front of that dead
chain, which delayed nothing. It now walks the branch's own chain afresh in each round
(``balance_front`` in ``flow/clock_balance.tcl``). Each trial below is the tree stage alone
(``flow/cts.tcl``, 8 threads) on cand4's placed database; the spreads marked "repaired" are read on
the stage's output after timing repair, with placement estimates, by a scratch script outside the
repository that groups the sinks by branch as the balancing does.

* cts_fix1, the chain walk alone: the balancing converges (no branch left early, sinks 2.467 to
  3.181 ns at round 11, against 1.442 to 3.219 ns stalled in cand4); repaired, 2.264 to 3.295 ns.
  Now 28 gated branches stay late, up to 0.67 ns over the main tree's centre (coefficient taps 0
  and 5, the start and waiting registers): every net that their raise could reach near the root
  already drives 8 loads, the kit's fanout limit.
* cts_raise, a raise that goes on up to the first net with a free slot: rejected. The pins landed
  on the root and pad nets, the main tree's centre moved from 2.57 to 3.13 ns, and the sinks ended
  at 2.947 to 3.776 ns, over the 3.5 ns insertion limit.
* cts_sibling, a raise onto a copy of the highest full net's buffer, fed from that buffer's input
  net where it has a free slot (``sibling_net``): 16 copies, balancing at 2.665 to 3.181 ns around a
  centre of 2.856 ns; repaired, 2.582 to 3.218 ns (0.636 ns), with the main tree at 2.697 to 2.998
  ns. Setup after the tree, before repair, +0.036 ns. Still late: the profile's reference gates of
  channels 1 and 2 (3.196 and 3.218 ns), the start gate of channel 0 and the hold gate of channel
  3, whose copies found no free slot on the net above either.
* cts_sibling2 (commit c641aa7), a copy that may hang on a copy of the buffer above it, two levels
  at most: 31 copies and 341 balance cells, balancing at 2.430 to 2.769 ns around a centre of 2.619
  ns; repaired, 2.313 to 2.779 ns (0.466 ns), with the main tree at 2.466 to 2.767 ns. Setup after
  the tree, before repair, +0.036 ns. The ECO tree step moves only SRAM clock pins and clk_adc
  registers, so the routed spread of the register branches follows from this one.

Antenna repair after cand4
--------------------------

A gate pin that a diode pass leaves within 1% of its ratio now gets a buffer in front
(``buffer_antenna_pins`` in ``flow/stage_checks.tcl``): ``sg13g2_buf_4`` (0.315 um2 of gate against
the delay cell's 0.109 um2) takes the long wire, and the pin hangs on a short new net. The repair
loop has a third pass where buffers are allowed.

* ant_loop1 (commit e597d3d): stage late's routing step again on cand4's stage-late database. The
  diode pass left ``hold25303/A`` at 145.6%, the loop chose the buffer, and the step stopped: the
  new net was looked up by the name given to ``insert_buffer``, which it does not keep. Commit
  3b79575 takes the net from the pin.
* ant_direct (commit 3b79575): a scratch script on the same database (global route, the buffer step
  on ``hold25303/A`` alone, detailed route): ``core_adc_dropout[3]`` no longer appears; the highest
  ratio is 88.75% of its limit (``u_core.rs_write_data[34]``, Metal4), 0 router markers, and the
  routed checks pass.
* cand5 (commit 438b601): ``make late`` in a clone holding cand4's build, from the tree stage on
  (8 threads). The tree stage's report: setup -0.137 ns before routing (cand4 -0.213), hold slow
  -0.022 ns, shift fast -0.015 ns; global route with no overflow and setup -0.566 ns (cand4
  -0.745). The route stage's antenna loop took the worst ratio from 729.5% to 145.6%, again on
  ``core_adc_dropout[3]`` at a hold cell's input (``hold24326/A``), and then stopped in the buffer
  step with EST-0104 (inconsistent parasitics state): the route stage still holds the global
  routes' parasitics from its repair. The run was ended there, with no routed database and no
  ``make check-tree`` on it. The route stage now uses diodes alone, as before, and the two ECO
  routing steps, where ant_loop1 reached the buffer step, keep it.
* ant_loop2 (commit 1131ee7): stage late's routing step again on cand4's stage-late database, the
  whole loop: pass 0 at 145.6% and diodes, pass 1 at 145.6% and ``sg13g2_buf_4`` in front of
  ``hold25303/A``, pass 2 within the margin. The step's report: 0 router markers, 0 antenna nets,
  highest ratio 88.8% (``u_core.rs_write_data[34]``, Metal4), setup WNS +0.549 ns. The route stage
  itself has not run with the changed loop to a routed database.

Head switch after a dropout
---------------------------

The split test of F1 compared a burst only with the line right before, and a predicted
reference or an unusable burst cleared ``burst_last_valid``. A switch between edge and burst on
the line after a dropout over the burst or the sync edge was therefore not tested. Commit 105c918
tests every usable burst against the last usable one, with ``burst_half`` counting the lines
since then modulo 2.

The extended ``switch_burst`` run has four such switches. The model's check, before and after::

   before: jump -5 at +140 in source line 46, line 7 (source 46) linear: hue +155.0 degrees, picture +3.51 samples FAIL
   before: jump +6 at +96 in source line 56, line 17 (source 56) linear: hue  -50.9 degrees, picture -9.00 samples FAIL
   before: generate: switch_burst: 9 lines beyond 10 degrees or 0.25 sample
   after:  jump -5 at +140 in source line 46, line 7 (source 46) linear: hue   +1.1 degrees, picture +0.03 samples
   after:  jump +6 at +96 in source line 56, line 17 (source 56) linear: hue   -0.2 degrees, picture -0.03 samples

The bench with the new vectors on b591bf7's RTL (bench_old27)::

   fail run/test=switch_burst: BENCH FAIL: stopping after 8 errors
   ERROR at 3244.681 us: MISMATCH channel 0 line 6 alignment 0 header: got 0x8006 expected 0x8806

On 105c918 it passes 17 of 17 (bench_27, 46 s of runs against 43 s before). The measurement unit
check, now in ``tests/unit/run.sh``, fails on b591bf7's RTL at channel 1 event 25, the first
switch after a dropout, and passes on 105c918.

The case was first built with its switches at source lines 4 to 29 of a run of its own. The
sign-off design check allows 12 bench runs, so it joined ``switch_burst``. In that first
arrangement the repaired model still left the line with a dropout over its burst at source
line 3 12.9 degrees and 0.32 sample off. Such a line keeps T = E, and in the first lines after
a reset E lies up to 0.24 sample off the refined time base while the SCH average settles (model
README, "Observations"). This is not the split test, and it is listed, not changed. The switches
now start at source line 46, where every judged line is within 2.0 degrees and 0.03 sample.

Full flow with the tree and antenna changes
-------------------------------------------

cand6 is ``make late`` at 8 threads in a clone of b591bf7 (17:59 to 19:30). Its RTL is cand4's,
and its synthesis, floorplan and global placement came out as cand4's, so it shows the tree
balancing of c641aa7 and the antenna repair of 3b79575 and 472ed22 on a whole run. The tree stage
balanced clk_core from 1.909 to 3.750 ns in round 1 to 1.751 to 2.817 ns in round 6. The route
stage's two diode passes left one net at 125.2%. The ECO stage's routing step went from 411.3% to
102.9% with diodes and put ``sg13g2_buf_4`` in front of ``fanout21242/A``, and stage late kept
0 antenna nets::

   antenna ratio max      89.6% of limit (u_core.u_replace_store_0.memory_data\[24\], hold23234/A, Metal2, Cumulative area)
   setup        WNS    0.363 ns  TNS      0.000 ns

``make check-tree`` on its stage-late database with the flow's parasitics::

   PASS  skew clk_core: 8635 sinks, skew 0.475 ns (1.988 to 2.463), limit 0.6 ns
   PASS  skew clk_adc: 237 sinks, skew 0.470 ns (1.933 to 2.404), limit 0.6 ns
   PASS  skew cfg_clk: 70 sinks, skew 0.010 ns (1.070 to 1.080), limit 0.6 ns
   PASS  hold area: 1701 hold cells, 27776.6 of 1052228.6 um2 of standard cells (2.64 %), limit 10 %

.. list-table::
   :header-rows: 1

   * - Figure
     - cand4
     - cand6
   * - clk_core skew
     - 1.719 ns
     - 0.475 ns
   * - clk_core insertion, latest
     - 2.936 ns
     - 2.463 ns
   * - hold cells
     - 2,692 (4.11%)
     - 1,701 (2.64%)
   * - highest antenna ratio after stage late
     - 145.6%
     - 89.6%
   * - setup WNS after stage late
     - +0.549 ns
     - +0.363 ns

cand6 ran no ``make final``, no sign-off run and no other project script. Its RTL lacks the
mend of row F4, so it is not a release candidate. The release ``make signoff`` of commit 105c918
started at 18:49 in a fresh clone (release_11), before cand6 ended, and passed.

Not run
-------

No sign-off run has run on the candidates, and of the project's scripts only ``make check-tree``
(cand4 and cand6) and the power estimate (cand4). The release run of commit 105c918, with every check and script, is
recorded in "Release 1.1 run".
