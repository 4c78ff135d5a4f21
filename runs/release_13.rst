Release 1.3 run
===============

::

   SIGNOFF PASS amudarya: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  12 antenna markers in 6 categories
   strict antenna check FAILED

One ``make signoff`` in a fresh clone of commit 851bb24 with ``build/`` empty (run
``release_13``), at the Makefile's 12 threads, started at 22:22:05 and ended with exit status 2
at 00:31:24 (2 hours 9 minutes), because the strict antenna check failed. The locked limits were
not beside the clone, so the lock check was not applicable, as in release_12. Every other project
script passed: ``check-tree``, ``check-em``, ``check-scan-shift``, ``check-reset``,
``check-pinout`` and ``handoff`` (12 checks). The commit holds the repair of design review row F6 (runs, "Repairs for release
1.3") on release 1.2's flow. CI ran beside it at the same commit, niced (ci_36a, 8 passed).

Clock trees
-----------

``make check-tree`` on the final database with the parasitics of stage late::

   PASS  insertion clk_core: 8652 sinks, 1.968 to 2.357 ns (mean 2.261), limit 3.5 ns
   PASS  skew clk_core: 8652 sinks, skew 0.388 ns (1.968 to 2.357), limit 0.6 ns, earliest u_core.u_replace_store_3.u_sram.u_macro/A_CLK
   PASS  skew clk_adc: 237 sinks, skew 0.474 ns (1.862 to 2.336), limit 0.6 ns
   PASS  skew cfg_clk: 70 sinks, skew 0.018 ns (1.095 to 1.113), limit 0.6 ns
   PASS  hold area: 1314 hold cells, 21451.7 of 1049015.3 um2 of standard cells (2.04 %), limit 10 %

Antenna margin
--------------

Routing's first repair pass found 633.9% (``capture_data[43]`` of the ADC capture, Metal4) and
inserted 153 diodes, and the second found 145.7% and inserted 4. Routing then ended with one net
at 114.1% (``hold23385/A``, Metal2), which the ECO stage's routing step found again in its second
pass and repaired. That step and stage late each left 89.5% (``u_core.u_line_store_0.memory_data[14]``
into ``hold24338/A``, Metal2), with 0 antenna nets and 0 router markers. In release_12 routing's
second pass had already left 89.6%.

The strict antenna check of the final GDS marks two gate polygons of one transistor inside the
SRAM of ``u_core.u_replace_store_3`` (orientation MX), at x = 1579.1 um and y = 527.4 to 530.0 um,
under rule Ant.b (cumulative metal without a protection diode) on each of Metal2 to TopMetal2::

   marker Ant.b_Metal2 in amudarya: polygon: (1579.125,527.41;1579.125,527.97;1579.255,527.97;1579.255,527.41)
   marker Ant.b_Metal2 in amudarya: polygon: (1579.125,529.01;1579.125,529.995;1579.255,529.995;1579.255,529.01)
   FAIL  12 antenna markers in 6 categories

The gate lies 43 um in from the SRAM's pin edge, next to ``A_ADDR[6]`` (x = 1581.13 um) and
``A_ADDR[7]`` (x = 1582.15 um). The deck names no net. ``check_antennas -verbose`` on a copy of the
final database gives the net into ``A_ADDR[7]`` (net19647) 148.47 of 200 on Metal2, with its
diode first joined on Metal3, and the net into ``A_ADDR[6]`` 38.21. The SRAM's own metal behind
the pin is not in its LEF, and the flow's 10% margin left that net's Metal2 ratio at 74% of the
limit on the LEF figures. No repair was tried in this session. The item is open in
``signoff/pending`` (row ``antenna_strict``) and in the design review (row C15).

Figures
-------

From the run's report (``build/signoff/amudarya/report.json``, read) and the scripts' output,
against release 1.2 (release_12):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - synthesized cells (logic)
     - 54,490 (42,225)
     - 54,902 (42,579)
   * - utilization at placement, after the ECO stages
     - 55.91%, 58.80%
     - 55.99%, 58.81%
   * - setup, functional mode, slow corner
     - +0.181 ns
     - +0.420 ns
   * - hold, worst
     - +0.025 ns (functional mode, fast corner)
     - +0.028 ns (functional mode, fast corner)
   * - power, functional mode, typical corner, workload activity
     - 66.34 mW
     - 66.55 mW
   * - clock network power
     - 15.40 mW
     - 15.51 mW
   * - static drop, worst
     - 0.76%
     - 0.75%
   * - clk_core insertion and skew
     - 2.396 ns, 0.372 ns
     - 2.357 ns, 0.388 ns
   * - hold cells
     - 2.20%
     - 2.04%
   * - electromigration, worst
     - 58.9% (VSS TopVia1)
     - 58.8% (VSS TopVia1)
   * - scan chains
     - 4,472 and 4,473
     - 4,473 and 4,474
   * - mutants caught
     - 90% and 95%
     - 90% and 95%
   * - line and branch coverage
     - 99.1% and 97.9%
     - 99.1% and 97.9%
   * - bench runs together
     - 42 s
     - 53 s

Unchanged: throughput 0.48739 samples a cycle, DRC 0, LVS match, router 0, die 2,716 × 2,722 um,
four-state reset with no control output unknown, pad table matches, hand-off 12 checks passed.
The surviving mutants are 22, 28 and 29 and control 99, as in release_12. The power breakdown:
clock network 15.51 mW, registers 20.75, combinational logic 6.31, SRAMs 1.85, pads 22.13 (35.10
internal, 31.43 switching, 0.02 leakage). Port-register skew on clk_adc is 0.379 ns against
1.048.

The layout picture (doc/layout.png) is drawn from a copy of this run's stage-late database with
``flow/image.tcl`` at 480 pixels. doc/pinout_timing.rst was regenerated from this run with ``make
board-timing``, and every margin in it is positive.

Release check
-------------

``signoff run signoff/amudarya.toml --release -j 12 --out build/signoff_release`` on the same
build (run ``release_13r``), from 00:21:54 to 00:54:10 (32 minutes), while the strict antenna
check of the first run was still running::

   SIGNOFF PASS amudarya: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed 17 of 17 items against the figures that the first run wrote to
``runs/signoff.csv`` (setup +0.419509 ns, hold +0.027685 ns, power 66.545 mW).
``signoff/pending`` is empty at 851bb24. The row ``antenna_strict`` that records the strict
antenna check's markers is the project's own, which the command does not count.
