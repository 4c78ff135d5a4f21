Second release run
==================

::

   SIGNOFF PASS amudarya: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The chip was built from a fresh clone of commit f75c5d7 with ``build/`` empty, with the tree
stage's fanout split (03cf519) and stage ``late`` (ed4c37f, 0c6994a) in the flow, and signed off in
one complete run (``release_2``). Every class passes, and every project script passes. A second
run with ``--release`` on the same build (``release_2r``) gives ``SIGNOFF PASS amudarya: 29 passed;
not applicable: lock, frozen, rebuilt, levels, faults``.

How the run was made
--------------------

- ``git clone`` of commit f75c5d7, then ``make final NUM_CORES=12`` with ``build/`` empty, from
  14:10 to 15:14 (1 hour 3 minutes: route 19 minutes, ECO stage 14 minutes, stage late 8 minutes,
  final stage and GDS 8 minutes). The thread count was 12, not the Makefile's 6, so that the run
  ended inside the session; it is written here so that the run can be repeated.
- The clone was then advanced to commit dc3d0ba, which empties ``signoff/pending`` (its two rows
  were the misses of release_1, and the stage reports of this build showed both gone: the tree stage
  split the cfg_clk root buffer's 16 loads into 2 groups of 8, and stage late's shift step found
  no hold endpoint in its window), and to 67f28b4 before it, which rewrites two Makefile recipes as
  one macro with the same expanded commands. Neither is a stage input, and no stage ran again.
- ``make signoff NUM_CORES=12 SIGNOFF_CORES=7`` then ran the sign-off step and the project's
  scripts in 2,158 s; ``signoff run signoff/amudarya.toml --release -j 7 --out
  build/signoff_release`` ran beside it in 1,810 s.

Figures
-------

From the run's report (``build/signoff/amudarya/report.json``, read):

- setup +0.199 ns (functional mode, slow corner); hold +0.0006 ns (functional and shift modes,
  fast corner, into ``u_line_store_0`` SRAM data); 52,248 timed endpoints;
- electrical 19 of 19 items (no slew, capacitance or fanout over); clocks 16 of 16, clk_adc
  port-register skew 0.397 ns against 1.048;
- IR drop VDD 1.18%, VSS 1.16%; DRC 0 markers with the density rules (591 rules); LVS matches;
  routing and antenna pass; mutants 27 of 30 and 19 of 20;
- power 91.15 mW (functional mode, typical corner, workload activity);
- 54,069 synthesized cells (41,402 logic cells), 55,693 placed, 1,060,863 um² of standard cells,
  59.07% utilization; die 2,716 x 2,722 um.

The project's scripts in the same run: insertion 2.344 to 2.812 ns (clk_core), 2.173 to 2.626 ns
(clk_adc), 1.079 to 1.093 ns (cfg_clk); skew 0.468, 0.453 and 0.013 ns with the SRAM clock pins;
1,547 hold cells, 2.39% of standard-cell area; electromigration worst 93.4% (VSS TopVia1 at the
west pad strap); scan shift exact through chains of 4,229 and 4,230; four-state reset with no
control output unknown; the pad table matches the database; the hand-off views written and each
opened once (12 checks, none left unopened).

Not done after the run
----------------------

After the run, at commit 5a5f323 in the same clone, ``make board-timing SIGNOFF_RUN_NAME=release_2``
wrote doc/pinout_timing.rst from this run (``make check-board-timing`` then passed, and its fault
target failed on a changed slack and a changed margin, as it should), and ``make layout-picture``
drew doc/layout.png from this build's stage ``late`` database. The integration notes' figures and
the plan's figures still come from run release_1 and have not been written again from release_2.
