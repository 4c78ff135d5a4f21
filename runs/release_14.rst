Release 1.4 run
===============

::

   SIGNOFF PASS amudarya: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   strap DRC check passed
   FAIL  12 antenna markers in 6 categories
   strict antenna check FAILED

One ``make signoff`` in a fresh clone of commit 257e89c with ``build/`` empty (run
``release_14``), at the Makefile's 12 threads, started at 18:48:05 and ended with exit status 2 at
20:51:10 (2 hours 3 minutes), because the strict antenna check failed. During routing the clone
was moved to commit 8d7135c, which differs from 257e89c in no input of a flow stage: it changes
the sign-off configuration (``extra_rules = true``), a Makefile comment, a script's description,
the documents and the run table. The sign-off step therefore ran with the kit's extra rules on the
whole chip. The locked limits were not beside the clone, so the lock check was not applicable, as
in release_13. Every other project script passed: ``check-tree``, ``check-em``,
``check-strap-drc``, ``check-scan-shift``, ``check-reset``, ``check-pinout`` and ``handoff`` (12
checks). CI ran beside it at 257e89c, niced (ci_39a, 9 passed).

The release changes only the joins of the core supply pads to the core ring (design review, row
C16). The RTL, the constraints and every other stage are those of release 1.3.

Pad straps and the extra rules
------------------------------

Each join is two straps, on the layer of the join before (TopMetal2 for VDD, Metal5 on the west
and TopMetal1 on the north and south for VSS)::

   linked pad_vdd_west on TopMetal2, straps 18.0 and 18.0 um wide, with 36 vias
   linked pad_vss_west on Metal5, straps 18.0 and 18.0 um wide, with 200 vias
   linked pad_vdd_north on TopMetal2, straps 18.0 and 18.0 um wide, with 0 vias
   linked pad_vss_north on TopMetal1, straps 18.0 and 18.0 um wide, with 30 vias
   linked pad_vdd_south on TopMetal2, straps 18.0 and 18.0 um wide, with 0 vias
   linked pad_vss_south on TopMetal1, straps 20.23 and 15.77 um wide, with 32 vias

At the south VSS join a VSS core stripe on TopMetal1 crosses the span, so the gap moves off the
middle to keep clear of it. A first form with every gap at the middle left a 0.03 um notch there
(TM1.b), which the strap check found on the grid stage's layout (run strap_split, run table).

The sign-off step's DRC ran the kit's main deck, its density rules and its extra rules on the
whole chip in 2,919 s and found no marker. It counts none of the 920 Pad.fR markers where a bond
pad meets its I/O cell inside the black boxes, as in every release. ``make check-strap-drc`` on
the same GDS::

   pass  pad_vdd_north (1243.00, 2311.32) to (1363.00, 2480.50) um: 863 rules, 0 markers inside, 1795 at the cut edge in 41 rules
   pass  pad_vdd_south (778.00, 241.50) to (898.00, 410.28) um: 863 rules, 0 markers inside, 1496 at the cut edge in 47 rules
   pass  pad_vdd_west (241.50, 1254.00) to (408.66, 1374.00) um: 863 rules, 0 markers inside, 1153 at the cut edge in 34 rules
   pass  pad_vss_north (1323.13, 2304.32) to (1443.13, 2462.00) um: 863 rules, 0 markers inside, 1427 at the cut edge in 33 rules
   pass  pad_vss_south (863.83, 260.00) to (983.83, 417.28) um: 863 rules, 0 markers inside, 1516 at the cut edge in 25 rules
   pass  pad_vss_west (260.00, 1348.00) to (415.66, 1468.00) um: 863 rules, 0 markers inside, 1250 at the cut edge in 27 rules
   strap DRC check passed

The edge markers reach at most 4.45 um in from a window's edge, all of them TopMetal1 and
TopMetal2 fill squares cut under their 5 um minimum width (TM1Fil.a, TM2Fil.a). The same check on
the grid stage of commit 1f9ddd8, streamed to GDS with the pads and SRAMs, finds the six markers
of the issue (Slt.c.M5 once, Slt.c.TM1 twice, Slt.c.TM2 three times), one on each strap, and no
other marker inside a window (run strap_head, run table).

Antenna margin
--------------

Routing's first repair pass found 633.9% (``capture_data[43]`` of the ADC capture, Metal4) and
its second 158.1%, and routing ended with every net at most at 89.7%. The ECO stage's routing step found 279.5% and then 89.9%, and stage ``late``
left every net at most at 88.7% of its limit (net19922 into ``wire20922/A``, Metal3).

The strict antenna check of the final GDS marks the same two gate polygons as in release_13, of
one transistor inside the SRAM of ``u_core.u_replace_store_3``, at x = 1579.1 um and y = 527.4 to
530.0 um, under rule Ant.b on each of Metal2 to TopMetal2 (12 markers). No repair was tried: the
release takes only the strap change. The item stays open in ``signoff/pending`` (row
``antenna_strict``) and in the design review (row C15).

Figures
-------

From the run's report (``build/signoff/amudarya/report.json``, read) and the scripts' output,
against release 1.3 (release_13):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - synthesized cells (logic)
     - 54,902 (42,579)
     - 54,902 (42,579)
   * - utilization at placement, after the ECO stages
     - 55.99%, 58.81%
     - 55.99%, 58.81%
   * - cells after the ECO stages, standard-cell area
     - 56,419, 1,051,176 um²
     - 56,423, 1,051,191 um²
   * - setup, functional mode, slow corner
     - +0.420 ns
     - +0.426 ns
   * - hold, worst
     - +0.028 ns (functional mode, fast corner)
     - +0.022 ns (shift mode, fast corner, ``adc_dropout[0]`` to ``capture_data[40]``)
   * - power, functional mode, typical corner, workload activity
     - 66.55 mW
     - 66.55 mW
   * - static drop, worst
     - 0.75% (9.0 mV)
     - 0.76% (9.17 mV, VDD)
   * - clk_core insertion and skew
     - 2.357 ns, 0.388 ns
     - 2.366 ns, 0.389 ns
   * - clk_adc insertion and skew
     - 2.336 ns, 0.474 ns
     - 2.336 ns, 0.474 ns
   * - hold cells
     - 1,314, 2.04%
     - 1,314, 2.04%
   * - electromigration, worst
     - 58.8% (VSS TopVia1)
     - 41.4% (VSS TopVia1, at the west VSS join)
   * - DRC
     - 0 markers, extra rules off
     - 0 markers, extra rules on the whole chip
   * - bench runs together
     - 53 s
     - 43 s

Unchanged: throughput 0.48739 samples a cycle, LVS match, router 0, die 2,716 × 2,722 um, scan
chains of 4,473 and 4,474, mutants 27 of 30 and 19 of 20 (survivors 22, 28 and 29, control 99),
line and branch coverage 99.1% and 97.9%, four-state reset with no control output unknown, pad
table matches, hand-off 12 checks passed. The power breakdown: clock network 15.50 mW, registers
20.75, combinational logic 6.32, SRAMs 1.85, pads 22.13 (35.10 internal, 31.43 switching, 0.02
leakage). Port-register skew on clk_adc is 0.378 ns against 1.048. The ECO stage delayed 32
endpoints for hold in the functional mode and 3 in the shift mode, and stage ``late`` 4 and 2
more.

The layout picture (doc/layout.png) is drawn from a copy of this run's stage-late database with
``flow/image.tcl`` at 480 pixels. doc/pinout_timing.rst was regenerated from this run with ``make
board-timing``, and every margin in it is positive.

Release check
-------------

``signoff run signoff/amudarya.toml --release -j 12 --out build/signoff_release`` at commit 8d7135c
on the same build (run ``release_14r``), from 20:57:34 to 21:23:02 (25 minutes)::

   SIGNOFF PASS amudarya: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its DRC notes that the kit's extra rules were not run, because this is a release of over 10,000
cells; the first run's sign-off step ran them on the same GDS. The record check passed 17 of 17
items against the figures that the first run wrote to ``runs/signoff.csv`` (setup +0.425559 ns,
hold +0.022419 ns, power 66.548 mW). The row ``antenna_strict`` of ``signoff/pending`` is the
project's own, which the command does not count.
