Release 1.1 run
===============

::

   SIGNOFF PASS amudarya: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   strict antenna check passed: no marker

One ``make signoff`` in a fresh clone of commit 105c918 with ``build/`` empty (run
``release_11``), at the Makefile's 12 threads, started at 18:49:43 and ended with exit status 0
at 21:11:04 (2 hours 21 minutes). The locked limits were not beside the clone, so the lock check
was not applicable, as in release_101. Every project script passed: ``check-tree``, ``check-em``,
``check-scan-shift``, ``check-reset``, ``check-pinout``, ``handoff`` (12 checks) and the strict
antenna check. The commit holds the four RTL repairs of release 1.1 (design review, rows F1 to
F4), the clock gates for power, and the tree balancing and antenna repair of the runs in
"Repairs for release 1.1".

Time of each part
-----------------

.. list-table::
   :header-rows: 1

   * - Part
     - From the databases' times
   * - synthesis to placement
     - 18:49 to 18:57 (global placement 302 s)
   * - clock trees
     - 18:57 to 19:03 (275 s, then the shift-mode repair)
   * - routing
     - 19:03 to 19:37 (two antenna passes)
   * - ECO stage
     - 19:37 to 19:55 (its routing step 889 s, one antenna pass)
   * - stage late
     - 19:55 to 20:06 (its routing step 563 s, no antenna repair needed)
   * - final and GDS
     - 20:06 to 20:17
   * - sign-off step, then the project's scripts
     - 20:17 to 20:50 (time of the report), the scripts after it, all ended by 21:11
   * - strict antenna check, beside them
     - 20:17 to 21:11

Clock trees
-----------

The tree stage balanced clk_core in 15 rounds to sinks of 2.450 to 2.769 ns on placement
estimates. ``make check-tree`` on the final database with the parasitics of stage late::

   PASS  insertion clk_core: 8639 sinks, 1.971 to 2.414 ns (mean 2.275), limit 3.5 ns
   PASS  skew clk_core: 8639 sinks, skew 0.443 ns (1.971 to 2.414), limit 0.6 ns, earliest u_core.u_line_store_0.u_sram.u_macro/A_CLK
   PASS  skew clk_adc: 237 sinks, skew 0.479 ns (1.841 to 2.320), limit 0.6 ns
   PASS  skew cfg_clk: 70 sinks, skew 0.013 ns (1.049 to 1.062), limit 0.6 ns
   PASS  hold area: 1365 hold cells, 22289.9 of 1046081.4 um2 of standard cells (2.13 %), limit 10 %

Antenna margin
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Repair
     - Highest ratio left
   * - routing
     - pass 0: 565.5% (``core_adc2_data[9]`` into ``hold23814/A``, Metal3), diodes; pass 1:
       339.8% (``net20474``), diodes
     - 88.5% (``u_core.rs_read_data[27]``, ``_62668_/A2``, Metal4), 0 antenna nets, 0 router
       markers
   * - ECO stage
     - pass 0: 286.4% (``net20118`` into an SRAM's ``A_DIN[41]``, Metal3), diodes; no buffer
       needed
     - 88.5%, 0 antenna nets, 0 router markers
   * - stage late
     - none
     - 88.5%, 0 antenna nets, 0 router markers

The strict antenna check of the final GDS found no marker.

Figures
-------

From the run's report (``build/signoff/amudarya/report.json``, read) and the scripts' output,
against release 1.0.1 (release_101):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - synthesized cells (logic)
     - 54,069 (41,402)
     - 54,400 (42,102)
   * - placed cells, utilization after the ECO stages
     - 55,501, 59.02%
     - 55,948, 58.73%
   * - setup, functional mode, slow corner
     - +0.161 ns
     - +0.257 ns
   * - hold, shift mode, fast corner
     - +0.013 ns
     - +0.018 ns
   * - power, functional mode, typical corner, workload activity
     - 91.04 mW
     - 66.89 mW
   * - clock network power
     - 38.82 mW
     - 15.78 mW
   * - static drop, VDD and VSS
     - 1.18%, 1.16%
     - 0.75%, 0.75%
   * - clk_core insertion and skew
     - 2.790 ns, 0.476 ns
     - 2.414 ns, 0.443 ns
   * - hold cells
     - 2.24%
     - 2.13%
   * - electromigration, worst
     - 93.3% (VSS TopVia1)
     - 59.5% (VSS TopVia1)
   * - scan chains
     - 4,229 and 4,230
     - 4,467 and 4,467
   * - mutants caught
     - 90% and 95%
     - 90% and 95%
   * - line and branch coverage
     - not quoted
     - 99.1% and 97.8%

Unchanged: throughput 0.48739 samples a cycle, DRC 0, LVS match, router 0, die 2,716 × 2,722 um,
four-state reset with no control output unknown, pad table matches, hand-off 12 checks passed.
The power breakdown: clock network 15.78 mW, registers 20.70, combinational logic 6.42, SRAMs
1.85, pads 22.14 (35.25 internal, 31.63 switching, 0.02 leakage).

The layout picture (doc/layout.png) is drawn from this run's stage-late database with
``flow/image.tcl`` at 480 pixels.

Release check
-------------

``signoff run signoff/amudarya.toml --release -j 12 --out build/signoff_release`` on the same
build (run ``release_11r``), from 21:11 to 21:43 (31 minutes)::

   SIGNOFF PASS amudarya: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release bars add the ``record`` check (17 of 17 items) to the 28 of the first run, against the
figures that the first run wrote to ``runs/signoff.csv`` (setup +0.257028 ns, hold +0.018308 ns,
power 66.8903 mW). At commit 105c918 ``signoff/pending`` held two of the project's own rows, for
tree skew and antenna margin, which the command does not count. ``make check-tree`` and the
antenna reports of this run meet both, so the commit that records the run empties the list.
