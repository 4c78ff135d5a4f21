First release run
=================

The chip was built once more from a fresh clone with ``build/`` empty, with the fixes of the
closure rebuild and the row cut of commit e93fe8c, and signed off in one complete run
(``release_1``). The run ends SIGNOFF FAIL on two items, one shift-mode hold path and one clock
buffer's fanout, and every other class passes, the power grid's included. The chip is therefore
not signed off and release 1.0 is not made. Both causes are fixed in the scripts after the run,
and neither fix has been through a complete sign-off run yet.

How the run was made
--------------------

- ``git clone`` of commit e93fe8c into a new folder, then ``make final`` with ``build/`` empty,
  6 threads, from 02:09 to 05:01 (2 hours 52 minutes, synthesis to the filled GDS).
- The clone was then advanced to commit 62071df, which empties ``signoff/pending`` and changes
  ``scripts/board_timing.py``, the Makefile and ``.ci/run``; none of these is a stage input, and no
  stage ran again. The sign-off step of ``make signoff`` (``signoff run signoff/amudarya.toml -j 6
  --record``) ran from 05:01 to 06:09 (68 minutes, beside other work). Its console output was not
  kept; its report (``build/signoff/amudarya/report.json``) was read, and the figures below come
  from it.
- The project's scripts were run by hand on the same database after the run: ``make check-tree``
  before the run, ``check-em``, ``check-scan-shift``, ``check-reset``, ``check-pinout`` and
  ``handoff`` after it.
- A second sign-off run with ``--release``, started beside the first, was stopped after its bench
  check, once the first run's timing showed the hold miss; it gave no verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Floorplan to grid
     - 1,342,335 sites after the row cut (1,349,124 before); every row rail fed, the longest stretch
       between vias 75.6 um on both nets
     - 22 s
   * - Placement
     - 50,336 cells, 902,533 um², 54.93%; setup −1.516 ns with ideal clocks (``out_*`` ports)
     - 777 s
   * - Clock trees, func
     - setup +0.004 ns, hold (slow) −0.051 ns on placement estimates
     - 344 s
   * - Shift repair
     - setup −0.396 → +0.096 ns, fast hold −1.456 → +0.047 ns
     - 87 s
   * - Route
     - no global-route overflow (setup −0.614 ns there, −0.041 ns after repair); 0 router markers;
       5 antenna nets; setup +0.387 ns extracted
     - 3,486 s
   * - ECO
     - 3 SRAM clock pins raised by one buffer, 4 ADC capture registers raised by three cells each,
       34 func and 2 shift endpoints delayed; 0 router markers, 0 antenna nets; setup +0.382 ns
     - about 73 min (routing 4,159 s)
   * - Final and GDS
     - filler cells; seal ring and fill (Metal4 53.85%, Metal5 54.69% after fill)
     - about 17 min

Sign-off
--------

::

   SIGNOFF FAIL amudarya (not signed off): slack and electrical failed, every other check passed

.. list-table::
   :header-rows: 1

   * - Class
     - Closure rebuild (signoff_3)
     - First release run (release_1)
   * - slack
     - setup −0.208 ns, hold −0.910 ns
     - setup +0.265 ns (slow); hold +0.0009 ns (func, fast) and −0.036 ns (shift, fast), one
       endpoint: ``adc0_data[2]`` into ``capture_data[2]``
   * - electrical
     - ``pad_test_mode/p2c`` slew 1.305 ns
     - no slew or capacitance over; fanout 16 against 8 on ``clkbuf_0_u_core.cfg_clock/X``, in every
       mode and corner
   * - clocks
     - clk_adc port-register skew 1.076 ns
     - passes; clk_adc port-register skew 0.401 ns (slow), shift 0.740 ns against 1.5
   * - ir
     - VSS 9.69%
     - passes; VDD 1.18%, VSS 1.16%
   * - drc, lvs, routing, antenna
     - pass
     - pass (0 DRC markers with the density deck; LVS 181,622 instances, 55,838 nets, 80 ports)
   * - mutants
     - 27 of 30
     - 27 of 30 and 19 of 20
   * - power
     - 93.17 mW
     - 91.14 mW (func, typical, workload activity)

Other figures of the run: 55,674 placed cells, 1,060,680 um² of standard cells, 59.06%
utilization, 3,899,304 um of wire, 413,514 vias. The goals pass: 0.4874 samples per cycle and a
die of 7,392,952 um².

The project's scripts on the same database:

::

   PASS  insertion clk_core: 8164 sinks, 2.353 to 2.790 ns; clk_adc 2.171 to 2.629 ns; cfg_clk 1.044 to 1.093 ns
   PASS  skew clk_core 0.438 ns, clk_adc 0.458 ns, cfg_clk 0.049 ns (limit 0.6)
   PASS  hold area: 1548 hold cells, 25278.2 of 1058056.5 um2 of standard cells (2.39 %), limit 10 %
   PASS  VSS TopVia1: worst 1.3080 mA per cut of 1.4 (93.4 %) at 371.4100 1424.0300 um
   PASS  VSS Metal1: worst 0.2251 mA/um of 1.0 (22.5 %)
   PASS chain 0: length 4229 ... PASS chain 1: length 4230
   PASS reset: every control output known after reset
   PASS doc/pinout_pads.rst matches build/flow/6_final.odb
   pass check-handoff: 12 checks passed (check-handoff: not opened: none)

The highest current density left is on the TopVia1 cuts of the west VSS pad strap, 93.4% of the
limit. It passes, and it has the least margin of any supply figure.

Causes of the two misses
------------------------

The ECO stage's hold steps time the cells and nets of its own tree step on placement estimates,
because those are routed only at the end of the stage. The tree step had put three cells in front
of the clock pin of ``capture_data[2]``, and the routed clock came out later than estimated: the
shift step saw +0.016 ns before its fix, and the routed chip −0.036 ns at sign-off.

The tree builder's H-tree for cfg_clk (70 sinks) left its root buffer driving 16 loads. The tree
stage's own report lists it; no stage check or ECO step looked at fanout.

Fixes made after the run
------------------------

- Stage ``late`` (commit ed4c37f) runs the ECO stage's two hold steps again on the routed and
  extracted ECO database and routes the nets they change. Its first try stopped at the routed
  check with the new cells' supply pins open, because ``global_connect`` ran only inside the
  antenna loop of the ECO routing step; the routing step now connects supplies first (0c6994a).
- The tree stage splits any clock buffer over the fanout limit into groups behind copies of the
  driver (03cf519). On the tree database of this run it split the cfg_clk root into two groups of
  8 and left no fanout violator.

The ``late`` stage ran on this build's ECO database (below). The fanout fix belongs to the tree
stage, so it takes a rebuild from there, and none of the fixes has been through a complete sign-off
run.

Stage late on the release build
-------------------------------

Stage ``late`` ran on this build's ECO database in the same clone, at commit 0c6994a (``make late``,
with the ECO database taken as up to date, since only the ECO routing step's supply connection had
changed), and the final stage after it.

- The functional step delayed three SRAM data inputs by buffers (``LS2 A_DIN[4]`` from +0.019 ns to
  +0.083 ns on its own timing), and the shift step two ADC capture inputs (``capture_data[2]`` from
  −0.012 ns to +0.061 ns). The routing step routed the changed nets with 0 router markers and 0
  antenna nets in 1,735 s; setup +0.382 ns.
- ``make check-tree`` with the stage's SPEF: clk_core skew 0.438 ns, clk_adc 0.458 ns, cfg_clk
  0.049 ns, all passing; hold cells 2.39%.
- A sign-off run of the timing checks alone on its final database (``late_1``: ``--only
  slack,electrical,clocks``, so no sign-off) passed ``slack`` (setup +0.266 ns, hold +0.011 ns,
  42 of 42 items) and ``clocks``, and failed ``electrical`` on the same fanout of the cfg_clk root
  buffer, which this build's tree stage still had.

No GDS was streamed from this database, and DRC, LVS, routing, antenna and the other checks were
not run on it.
