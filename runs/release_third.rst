Third release run
=================

::

   SIGNOFF PASS amudarya: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release build was made again on a replaced machine, with ``build/`` empty, from the same stage
inputs as release_2 (commit f75c5d7), and signed off in one ``make signoff`` (``release_3``). Every
sign-off figure equals release_2's: the run's record rewrote ``runs/signoff.csv`` with no change.
The run also carries the strict antenna check (``make check-antenna``), new in commit b289934.

How the run was made
--------------------

- ``make final NUM_CORES=12`` in the main work tree with ``build/`` empty (a link to an empty
  folder), started at commit 54fbd3d at 18:25 and ended at 21:17 (2 hours 52 minutes on this
  machine, against 1 hour 3 minutes for release_2 on the earlier one: route 49 minutes, ECO stage
  about 40 minutes, stage late about 25 minutes). The commits made during the build (b289934,
  2346353) change the Makefile, the CI targets, a new script and the docs, and no stage input.
- ``make signoff SIGNOFF_CORES=7`` at commit 2346353 from 21:18: the sign-off step ended at 22:31
  with the verdict above (the lock check ran, since the locked limits were at hand; it is not
  applicable in a clone without them, as in release_2), and the project's scripts followed.
- The strict antenna check was started by hand at 21:18 beside the sign-off step, at 4 threads
  into ``build/antenna_early`` (``make check-antenna NUM_CORES=4 ANTENNA_OUT=build/antenna_early``),
  on the same GDS. The copy that ``make signoff`` started at 22:32 was stopped, since it repeated
  that run on the same input; ``make signoff`` therefore printed ``check-antenna FAILED`` and went on
  with the other scripts. The result is the hand-started run's, below.

Figures
-------

From the run's report (``build/signoff/amudarya/report.json``, read), the same as release_2:

- setup +0.199 ns (functional mode, slow corner); hold +0.0006 ns (functional and shift modes, fast
  corner); electrical 19 of 19, clocks 16 of 16, slack 42 of 42;
- IR drop VDD 1.18%, VSS 1.16%; DRC 0 markers with the density rules; LVS matches; routing and
  antenna pass (the antenna check notes that the inputs of ``bondpad_70x70`` and
  ``sg13g2_IOPadOut16mA`` are not checked, for want of ANTENNAGATEAREA in their LEF); mutants
  pass;
- power 91.15 mW (functional mode, typical corner, workload activity): clock network 38.86,
  registers 23.77, combinational logic 6.19, SRAMs 1.85, pads 20.49 mW; 56.87 internal, 34.27
  switching, 0.02 leakage;
- 54,069 synthesized cells (41,402 logic cells), 55,693 placed, 1,060,863 um² of standard cells,
  59.07% utilization; die 2,716 x 2,722 um.

Stage reports: placement 50,336 cells at 54.93%; the tree stage split the cfg_clk root buffer's 16
loads into 2 groups of 8; routing left 0 router markers and 6 antenna nets, and the ECO stage's
routing step ended with none; the ECO stage raised two SRAM clock pins by one buffer each and four ADC
capture registers by three cells each, and delayed 38 functional and 3 shift endpoints; stage late
delayed 3 functional endpoints and found none in the shift mode.

The project's scripts in the same ``make signoff``: insertion 2.344 to 2.812 ns (clk_core), 2.173
to 2.626 ns (clk_adc), 1.079 to 1.093 ns (cfg_clk); skew 0.468, 0.453 and 0.013 ns with the SRAM
clock pins; 1,547 hold cells, 2.39% of standard-cell area; electromigration worst 93.4% (VSS
TopVia1); scan shift exact through chains of 4,229 and 4,230 in both simulators; four-state reset
with no control output unknown; the pad table matches the database; the hand-off views written and
each opened once. The Liberty views were written one corner a session, and their clock-to-output
at 10 pF differs by corner (``clk_core`` to ``out_data[0]`` rising: 7.38 ns slow, 4.64 ns typical,
3.26 ns fast), so the fast view does not carry the slow delays.

Strict antenna check
--------------------

``make check-antenna NUM_CORES=4 ANTENNA_OUT=build/antenna_early`` on ``build/flow/6_final.gds``,
21:18 to 23:14 (1 hour 56 minutes; the deck runs on about one core whatever the thread count),
ends ``FAIL  18 antenna markers in 5 categories``: four gates at two places, each reported for
every cumulative step from the first layer over the limit up to TopMetal2 (rule Ant.b, 200 without
a joined diffusion):

- two gates of hold cell ``hold22504`` (``sg13g2_dlygate4sd3_1``, at 1,598.1 um, 647 to 649 um), on
  net ``u_core.u_replace_store_3.memory_data[27]``, from Metal3 up; the net is driven by the
  register ``u_core.u_replace_store_3.memory_data[27]`` and also feeds a scan input;
- two gates inside SRAM ``u_core.u_line_store_0`` at its pin edge (568 to 570 um, 1,168 um), from
  Metal4 up; the nearest pins are ``A_BIST_BM[33]`` (a tied BIST input), ``A_DOUT[33]`` and
  ``A_BM[33]``. Which pin's net reaches these gates was not traced.

No marker lies at a pad input. The deck gives no ratio with a marker. The sign-off antenna check
and the kit's own deck pass both places. After the run, ``check_antennas -net ... -verbose`` on the
final database (read) gives the LEF-based cumulative ratios of the two nets that reach these gates:

- ``u_core.u_replace_store_3.memory_data[27]`` into ``hold22504/A``: 61.3 on Metal2, 196.9 with
  Metal3, against 200; the driver joins at Metal4;
- ``net564`` (a tie net) into ``A_BIST_BM[33]`` of ``u_line_store_0``'s SRAM: 75.4 with Metal3,
  194.9 with Metal4, against 200.

Both nets are within 3% of the limit on the LEF figures, and the deck's drawn gate and metal areas
put them at or over it; the repairs in the route and ECO routing steps leave no margin under the
limit at the final check. The check stays in ``make signoff`` as a listed miss. The fix, not made
or run yet, is to repair antennas with a ratio margin at the last routing step, so that no net ends
near the limit on the LEF figures, and then rebuild and run the strict check again.
