Release 1.2 run
===============

::

   SIGNOFF PASS amudarya: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   strict antenna check passed: no marker

One ``make signoff`` in a fresh clone of commit 31b887b with ``build/`` empty (run
``release_12``), at the Makefile's 12 threads, started at 00:15:02 and ended with exit status 0
at 02:24:13 (2 hours 9 minutes). The locked limits were not beside the clone, so the lock check
was not applicable, as in release_11. Every project script passed: ``check-tree``, ``check-em``,
``check-scan-shift``, ``check-reset``, ``check-pinout``, ``handoff`` (12 checks) and the strict
antenna check. The commit holds the repair of design review row F5 (runs, "Repairs for release
1.2") on release 1.1's flow. CI ran beside it at the same commit (ci_32b, 8 passed).

Clock trees
-----------

``make check-tree`` on the final database with the parasitics of stage late::

   PASS  insertion clk_core: 8650 sinks, 2.024 to 2.396 ns (mean 2.248), limit 3.5 ns
   PASS  skew clk_core: 8650 sinks, skew 0.372 ns (2.024 to 2.396), limit 0.6 ns, earliest u_core.u_replace_store_2.u_sram.u_macro/A_CLK
   PASS  skew clk_adc: 237 sinks, skew 0.453 ns (1.874 to 2.327), limit 0.6 ns
   PASS  skew cfg_clk: 70 sinks, skew 0.012 ns (1.111 to 1.123), limit 0.6 ns
   PASS  hold area: 1411 hold cells, 23073.7 of 1048454.7 um2 of standard cells (2.20 %), limit 10 %

Antenna margin
--------------

Routing's first repair pass found 666.4% (``core_adc3_data[6]`` into ``hold23671/A``, Metal3) and
inserted 188 diodes. The second pass, the ECO stage's routing step and stage late each left
89.6% (``u_core.ls_read_data[179]`` into a resampler window register, Metal3), with 0 antenna
nets and 0 router markers. The strict antenna check of the final GDS found no marker.

Figures
-------

From the run's report (``build/signoff/amudarya/report.json``, read) and the scripts' output,
against release 1.1 (release_11):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - synthesized cells (logic)
     - 54,400 (42,102)
     - 54,490 (42,225)
   * - utilization at placement, after the ECO stages
     - 55.85%, 58.73%
     - 55.91%, 58.80%
   * - setup, functional mode, slow corner
     - +0.257 ns
     - +0.181 ns
   * - hold, worst
     - +0.018 ns (shift mode, fast corner)
     - +0.025 ns (functional mode, fast corner)
   * - power, functional mode, typical corner, workload activity
     - 66.89 mW
     - 66.34 mW
   * - clock network power
     - 15.78 mW
     - 15.40 mW
   * - static drop, worst
     - 0.75%
     - 0.76%
   * - clk_core insertion and skew
     - 2.414 ns, 0.443 ns
     - 2.396 ns, 0.372 ns
   * - hold cells
     - 2.13%
     - 2.20%
   * - electromigration, worst
     - 59.5% (VSS TopVia1)
     - 58.9% (VSS TopVia1)
   * - scan chains
     - 4,467 and 4,467
     - 4,472 and 4,473
   * - mutants caught
     - 90% and 95%
     - 90% and 95%
   * - line and branch coverage
     - 99.1% and 97.8%
     - 99.1% and 97.9%

Unchanged: throughput 0.48739 samples a cycle, DRC 0, LVS match, router 0, die 2,716 × 2,722 um,
four-state reset with no control output unknown, pad table matches, hand-off 12 checks passed.
The surviving mutants are 22, 28 and 29 and control 99, as in release_11. The power breakdown:
clock network 15.40 mW, registers 20.75, combinational logic 6.45, SRAMs 1.85, pads 21.88 (35.13
internal, 31.20 switching, 0.02 leakage).

The layout picture (doc/layout.png) is drawn from a copy of this run's stage-late database with
``flow/image.tcl`` at 480 pixels. doc/pinout_timing.rst was regenerated from this run with ``make
board-timing``, and every margin in it is positive.

Release check
-------------

``signoff run signoff/amudarya.toml --release -j 12 --out build/signoff_release`` on the same
build (run ``release_12r``), from 02:30:47 to 03:02:07 (31 minutes)::

   SIGNOFF PASS amudarya: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed 17 of 17 items against the figures that the first run wrote to
``runs/signoff.csv`` (setup +0.181177 ns, hold +0.025325 ns, power 66.3434 mW).
``signoff/pending`` is empty at 31b887b.

A stage rebuilt in the build
----------------------------

While the release check ran, ``make layout-picture FLOW_BUILD=<this build>`` was started from
the working tree. The stage stamps hold absolute paths, so make took the floorplan to the clock
tree stages as changed and ran them again in this build between 02:32 and 02:43, and it started
routing, which was stopped at 03:08 before it wrote a database. ``1_synth.odb``, the routed, ECO,
late and final databases, the GDS and the parasitics kept their times from the first run. The
release check's placement item had finished at about 02:31, before the first rewrite. The rebuilt
placement report gives the same 51,382 cells and 55.91% as the first run's log, as the flow
repeats at a fixed thread count. The picture was then drawn from a copy of ``9_late.odb`` with
``flow/image.tcl`` called directly.
