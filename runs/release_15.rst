Release 1.5 run
===============

::

   SIGNOFF FAIL amudarya (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   strap DRC check passed
   strict antenna check passed: no marker

One ``make signoff`` in a fresh clone of commit 5eab2df with ``build/`` empty (run
``release_15``), at the Makefile's 12 threads, started at 00:31:50 and ended with exit status 2 at
03:05:29 (2 hours 34 minutes), because the sign-off run failed two checks. Every project script
passed: ``check-tree``, ``check-em``, ``check-strap-drc``, ``check-scan-shift``, ``check-reset``,
``check-pinout``, ``handoff`` (12 checks) and the strict antenna check. The locked limits were not
beside the clone, so the lock check was not applicable. CI ran beside it at the same commit,
niced (ci_42c, 9 passed).

The release takes the repair of a split T(1)'s step (design review, row F7) and the SRAM antenna
margin (row C15); runs/release_15_repairs.rst gives both and the forms tried. Two earlier builds
of this release were stopped: release_15x (commit 5b84609, r in a register of its own), because
CI failed the floorplan band at that RTL, and release_15y (commit 17ef11a, r from the difference
wire), which the flow stopped at global route with setup at −2.538 ns.

Failures
--------

Hold in shift mode at the fast corner, one endpoint::

   fail hold/shift/fast_1p32V_m40C: -0.076713 ns (at least 0), adc_dropout[3] to u_core.u_adc_capture.capture_data[43]$_DFF_PN0_/D; 1 of 18643 endpoints miss, by 0.07671 ns in all

Stage ``late``'s shift step read this endpoint at +0.032 ns on its own extraction, inside its
margin, and put one ``sg13g2_buf_1`` (``eco_late_shift_325125``) in front of it, which it read at
+0.069 ns. The sign-off run reads −0.077 ns on the final database, 0.146 ns below the step's
figure. The cause of that difference was not found in this run.

Slew at the slow corner, one SRAM pin in both modes::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_replace_store_2.u_sram.u_macro/A_DIN[56] 0.6064 ns (at most 0.5952)

The pin's net is driven by the hold delay cell ``hold23469`` (``sg13g2_dlygate4sd3_1``), placed at
(1304.2, 608.6) um, about 260 um from the pin at (1082.4, 572.9) um. No repair was run. Both items
stand in ``signoff/pending``.

Antenna
-------

Routing left every net at most at 89.6% of its limit with each SRAM pin's own ratio counted
(``A_REN`` of ``u_line_store_0``, Metal4), and so did the ECO stage and stage ``late``. The ECO
stage's routing step put ``sg13g2_buf_4`` in front of ``A_DIN[18]`` of ``u_line_store_2`` (118.1%
with the SRAM's metal, 113.2% routed alone) and of ``place20671/A`` (184.6%). No SRAM pin stood
inside the margin with its own metal alone. The strict antenna check of the final GDS finds no
marker, where release_13 and release_14 had 12 on one gate inside ``u_replace_store_3``.

Figures
-------

From the run's report (``build/signoff/amudarya/report.json``, read) and the scripts' output,
against release 1.4 (release_14):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - synthesized cells (logic)
     - 54,902 (42,579)
     - 55,338 (42,901)
   * - utilization at floorplan, placement, after the ECO stages
     - 54.08%, 55.99%, 58.81%
     - 54.18%, 56.08%, 59.03%
   * - cells after the ECO stages, standard-cell area
     - 56,423, 1,051,191 um²
     - 57,163, 1,059,319 um²
   * - setup, functional mode, slow corner
     - +0.426 ns
     - +0.395 ns
   * - hold, worst
     - +0.022 ns (shift mode, fast corner)
     - −0.077 ns (shift mode, fast corner), fails
   * - power, functional mode, typical corner, workload activity
     - 66.55 mW
     - 66.57 mW
   * - static drop, worst
     - 0.76% (9.17 mV)
     - 0.76% (9.16 mV)
   * - clk_core insertion and skew
     - 2.366 ns, 0.389 ns
     - 2.452 ns, 0.442 ns
   * - clk_adc insertion and skew
     - 2.336 ns, 0.474 ns
     - 2.298 ns, 0.466 ns
   * - cfg_clk insertion and skew
     - 1.113 ns, 0.018 ns
     - 1.138 ns, 0.015 ns
   * - hold cells
     - 1,314, 2.04%
     - 1,424, 2.20%
   * - electromigration, worst
     - 41.4% (VSS TopVia1)
     - 41.4% (VSS TopVia1)
   * - DRC, extra rules on the whole chip
     - 0 markers (2,919 s)
     - 0 markers (3,505 s)
   * - strict antenna check
     - 12 markers
     - no marker
   * - bench runs together
     - 43 s
     - 57 s

Unchanged: throughput 0.48739 samples a cycle, LVS match, router 0, die 2,716 × 2,722 um, scan
chains of 4,473 and 4,474, mutants 27 of 30 and 19 of 20 (survivors 22, 28, 29, control 99), line
and branch coverage 99.1% and 97.9%, four-state reset with no control output unknown, pad table
matches, hand-off 12 checks passed, strap DRC check with no marker inside its six windows. The
power breakdown: clock network 15.51 mW, registers 20.75, combinational logic 6.37, SRAMs 1.85,
pads 22.09 (35.07 internal, 31.49 switching, 0.02 leakage). Port-register skew on clk_adc is
0.399 ns against 1.048. The ECO stage delayed 108 endpoints for hold in the functional mode and
21 in the shift mode, and stage ``late`` 10 and 3 more. The bench's 57 s were measured while the
other checks of the run shared the machine.

The layout picture (doc/layout.png) is drawn from a copy of this run's stage-late database with
``flow/image.tcl`` at 480 pixels. doc/pinout_timing.rst was regenerated from this run with ``make
board-timing``; it states that the run is not signed off.

Release check
-------------

``signoff run signoff/amudarya.toml --release -j 12 --out build/signoff_release`` at commit 5eab2df
on the same build (run ``release_15r``), from 03:05:49 to 03:39:12 (33 minutes)::

   SIGNOFF FAIL amudarya (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

It fails the same hold path and slew as the first run. Its DRC notes that the kit's extra rules
were not run, because this is a release of over 10,000 cells; the first run's sign-off step ran
them on the same GDS. The record check passed 17 of 17 items against the figures that the first
run wrote to ``runs/signoff.csv``.
