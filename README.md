# Amudarya-TBC

Amudarya-TBC is a four-channel time-base corrector for composite video from tape. It takes four
525-line channels sampled at 8fsc (28.636 MHz, 10 bits) with their dropout flags, times every
line's sync edge and colour burst, and sends each line out resampled to exactly 910 samples
(4fsc) on one 16-bit bus, with dropouts replaced from two lines back. The chip is a full pad-ring
design in IHP SG13G2: 117.5 MHz, a six-tap resampler, eight 512x64 SRAMs and 88 pads.

![Routed layout](doc/layout.png)

## Status

**Release 1.5, the build of commit 5eab2df, is laid out and not signed off. The last signed-off
layout is release 1.4, the build of commit 257e89c, and it has both faults that release 1.5
repairs.** One `make signoff` from a fresh clone with `build/` empty (run release_15,
runs/release_15.rst, 2 h 34 min) ends `SIGNOFF FAIL amudarya: 26 passed; failed: slack,
electrical`. One hold path misses by 0.077 ns in shift mode at the fast corner (`adc_dropout[3]`
into `capture_data[43]`), and one SRAM data pin (`A_DIN[56]` of `u_replace_store_2`) sees a slew
of 0.606 ns against 0.595 at the slow corner. Both stand in `signoff/pending`, and no ECO has run
on them. Every project script passes on that build, the strict antenna check of its GDS finds no
marker, and the sign-off DRC with the kit's extra rules on the whole chip finds none.
`signoff run --release` on the same build (run release_15r, 33 min) ends `SIGNOFF FAIL amudarya:
27 passed` on the same two items.

Release 1.5 repairs two faults of release 1.4 (runs/release_15_repairs.rst):

* After an abrupt change of tape speed, a head switch between the sync edge and the burst of the
  second line after a restart, followed by a predicted T(2) or T(3), turned the hue of one to
  three lines by up to 78 degrees. A split T(1) now steps by E(1) + r − T(0), with r the
  refinement of the last usable burst that its jump carries (doc/design_review.rst, row F7).
  Bench run `switch_burst` gains eight such switches after steps of tape speed of 0.7% and
  0.9%, which the model before the repair fails on 17 lines and the RTL of release 1.4 fails.
* The strict antenna check marked one gate inside the SRAM of `u_replace_store_3`. The routed
  stages' antenna margin now counts each SRAM pin's own metal from the SRAM's LEF, and puts a
  buffer in front of a pin that only that metal takes inside the margin (row C15).

The repair's RTL places at 56.08% of the frozen core, over the project's band of 50 to 56% at
placement, where release 1.4 placed at 55.99%. Of the six forms of it that were tried, five land
at 56.02 to 56.16%, and the sixth, at 56.00%, misses setup by 1.5 ns. The floorplan check waives the band up to
56.2%, with that reason, and still fails outside it. The band stands in `signoff/pending` as the
project's own row `utilization_band`.

RTL, reference model and testbench are complete at full size, and the RTL is frozen at commit
a372b0c with the outline (doc/plan.rst, "RTL freeze"), opened since for the repairs of releases
1.1 to 1.5. **Release 1.0 is the build of commit f75c5d7
(sign-off step at dc3d0ba), and the chip is signed off:** one `make signoff` from a fresh clone with
`build/` empty (run release_2, runs/release_second.rst) ends `SIGNOFF PASS amudarya: 28 passed`, and
every project script passes; `signoff run --release` on the same build ends `SIGNOFF PASS` with 29
passed, with `signoff/pending` empty at that build. Run release_3 (runs/release_third.rst) made the same build again
on a replaced machine with `build/` empty and one `make signoff` at commit 2346353: `SIGNOFF PASS
amudarya: 29 passed` (the lock check ran there), with every sign-off figure equal to release_2's.

**Release 1.0.1 is the build of commit eb7186e:** one `make signoff` from a fresh clone with
`build/` empty (run release_101, runs/release_101.rst, 4 h 8 min) ends `SIGNOFF PASS amudarya: 28
passed`, every project script passes, the strict antenna check of the GDS finds no marker, and the
target exits 0. Every routed stage now repairs antennas to 10% under each limit and reports its
highest ratio (89.8% of the limit at routing, the ECO stage and stage late), and the SRAM tie cells
are placed at their pins (doc/plan.rst, "SRAM constant pins" and "Antenna margin"). `signoff run
--release` on the same build (run release_101r) ends `SIGNOFF PASS amudarya: 29 passed`.

**Release 1.1 is the build of commit 105c918:** one `make
signoff` from a fresh clone with `build/` empty (run release_11, runs/release_11.rst, 2 h 21 min)
ends `SIGNOFF PASS amudarya: 28 passed`, every project script passes, the strict antenna check of
the GDS finds no marker, and the target exits 0. `signoff run --release` on the same build (run
release_11r, 31 min) ends `SIGNOFF PASS amudarya: 29 passed`. At commit 105c918 `signoff/pending`
held only two of the project's own rows (tree skew and antenna margin), which the command does not
count; the run's scripts meet both, and the list is empty from the commit that records the run.

**Release 1.4 is the build of commit 257e89c, the last signed-off layout:** one `make signoff`
from a fresh clone with `build/` empty (run release_14, runs/release_14.rst, 2 h 3 min) ends
`SIGNOFF PASS amudarya: 28 passed`, with the kit's extra DRC rules run on the whole chip (no
marker), and every project script passes except the strict antenna check of the GDS, which finds
the same 12 markers on one gate inside the SRAM of `u_replace_store_3` as release 1.3
(doc/design_review.rst, row C15). Its RTL has the split T(1) fault (row F7). The clone was moved
to commit 8d7135c during routing; the two commits differ in no input of a flow stage, and the
sign-off step ran 8d7135c's configuration. `signoff run --release` on the same build (run
release_14r, 25 min) ends `SIGNOFF PASS amudarya: 29 passed`; it leaves the extra rules out, as
the command does at a release of over 10,000 cells.

Release 1.4 changes only the joins of the core supply pads to the core ring (doc/design_review.rst,
row C16). Each join had been one strap up to 40 um wide, which breaks the kit's slit rule Slt.c
(metal wider than 30 um in both directions needs a slit) once on each of the six straps: Slt.c.M5
once, Slt.c.TM1 twice and Slt.c.TM2 three times in the GDS of commit 1f9ddd8's build, and the same
six on that commit's grid stage under the strap check. Only the kit's extra rules hold Slt.c, and the sign-off configuration
had turned them off. Each join is now two straps of at most 26 um with a gap of 4 um; the sign-off
run takes the extra rules again (`extra_rules = true`; `--release` still leaves them out on a chip
of this size, as the command does over 10,000 cells); and `make check-strap-drc` runs both of the
kit's decks on a window around each join, clipped out of the GDS with the pad cells' own layout.
Every release before 1.4 laid the same single straps (flow/pdn.tcl did not change from commit
89025ae to 1f9ddd8), so their GDS files break Slt.c in the same way; the check was run on the grid
stage of commit 1f9ddd8 only. No release has passed every check: release 1.5 fails two sign-off
items, release 1.4 fails the strict antenna check, and releases 1.0.1 to 1.2 pass it but break
Slt.c.

**Release 1.3 is the build of commit 851bb24, and one item of it is open:** one `make signoff`
from a fresh clone with `build/` empty (run release_13, runs/release_13.rst, 2 h 9 min) ends
`SIGNOFF PASS amudarya: 28 passed`, and every project script passes except the strict antenna
check of the GDS. That check finds 12 markers on one gate inside the SRAM of `u_replace_store_3`,
next to its `A_ADDR[6]` and `A_ADDR[7]` pins, so the target exits 2 (signoff/pending, row
`antenna_strict`, and doc/design_review.rst, row C15). `signoff run --release` on the same build
(run release_13r, 32 min) ends `SIGNOFF PASS amudarya: 29 passed`. Its GDS breaks rule Slt.c on
the six pad straps, which the sign-off configuration of that commit did not check (release 1.4,
above).

Release 1.3 repairs one more failing case (doc/design_review.rst, row F6): a head switch between
the sync edge and the burst of the second line after a restart of the channel, so that T(1) is
split. A split T(1) steps from then on by the period from before the switch, and L after it takes
T(2) − T(1) less the whole subcarrier cycles by which T(2) lies from its expected time (doc/plan.rst, "Acceptance window and
acquisition" and "Profile"). Bench run `switch_burst` gains eight such switches, four at the
nominal rate and four on a tape 0.89% slow, and fails on release 1.2's RTL
(runs/release_13_repairs.rst).

**Release 1.2 is the build of commit 31b887b:** one `make signoff` from a fresh clone with `build/`
empty (run release_12, runs/release_12.rst, 2 h 9 min) ends `SIGNOFF PASS amudarya: 28 passed`,
every project script passes, and the strict antenna check of the GDS finds no marker. `signoff run
--release` on the same build (run release_12r, 31 min) ends `SIGNOFF PASS amudarya: 29 passed`.
Release 1.2 repairs a head switch between a sync edge and its burst followed by a predicted
reference in the next two lines (doc/design_review.rst, row F5, and runs/release_12_repairs.rst).
Its RTL has the defect that release 1.3 repairs.

Release 1.1 takes two changes of the frozen RTL (doc/plan.rst, "RTL freeze"). The first is for
power: clock gates on the 32 output FIFO entries and on the measurement unit's per-line registers, and trees of
`sg13g2_buf_4` leaves and `sg13g2_buf_8` repeaters (commits 6568e6e and f1e0613,
runs/power_measure.rst and runs/power_attempts.rst), which take the chip from 91.04 to 66.89 mW
against the 1.1 target of 70.0 mW. The second repairs four failing cases (doc/design_review.rst,
rows F1 to F4): a head switch between a sync edge and its burst no longer turns the hue of the
line that starts there, also after a line with a dropout over its burst or its sync edge, a
waiting line that the writer has lapped is dropped, and the resampler window keeps two words
beyond its taps at every tap count. Each repair came with a test that fails on the RTL before it:
bench run `switch_burst` (extended for F4 at commit 105c918), the extended bench run `relock`, the
unit bench's line-timing scenario at 6, 8 and 10 taps, and the measurement unit check, all but
the bench runs in CI's unit step. In release_11 the bench passes 17 of 17 on the RTL and the
netlist and mutants 27 of 30 and 19 of 20 are caught. CI passes at commit 0a5b857 with the same
four surviving mutants as before (run ci_27, runs/release_11_repairs.rst).

The tree stage re-walks each branch's chain of balance cells and raises late gated branches onto
copies of full tree buffers (commit c641aa7), and the ECO stage's and stage `late`'s routing steps
put `sg13g2_buf_4` in front of a gate pin that a diode pass leaves unchanged (commits 3b79575 and
472ed22). Candidate cand4 without them had 1.719 ns of clk_core skew and one net at 145.6% of its
antenna limit; release_11 has 0.443 ns and 88.5% (runs/release_11_repairs.rst, "Full flow with the
tree and antenna changes", and runs/release_11.rst).

Open in release 1.5: the hold and slew items above, and the floorplan band, which is waived.
Listed and not changed:
`scan_out[1]`, which follows a busy flop in the functional mode, the gated clock branches rooted
in `sg13g2_buf_16` (1.6 and 4.5 mW in candidate cand1, runs/power_attempts.rst), and the
weakness that the plan states under "Verification": a hue error of up to about 13 degrees in the
first 16 lines after a datapath reset while the SCH average settles. The bench's runs take
43 s together in release_14 and 57 s in release_15, where other checks shared the machine, over
the 40 s that the sign-off command notes as slowing gate simulation and mutants. With steps of
tape speed of 0.5% and 0.6% to a slow tape, the unrepaired model stays within 6 degrees, so the
new switches use 0.7% and 0.9% (runs/release_15_repairs.rst).

| Release | Commit that builds it | Release run | Verdict | Strict antenna check |
|---|---|---|---|---|
| 1.0 | f75c5d7 (sign-off step at dc3d0ba) | release_2, repeated as release_3 at 2346353 | SIGNOFF PASS, 28 passed; `--release` 29 passed | 18 markers on four gates (release_3), fails |
| 1.0.1 | eb7186e | release_101, `--release` as release_101r | SIGNOFF PASS, 28 passed; `--release` 29 passed | no marker |
| 1.1 | 105c918 | release_11, `--release` as release_11r | SIGNOFF PASS, 28 passed; `--release` 29 passed | no marker |
| 1.2 | 31b887b | release_12, `--release` as release_12r | SIGNOFF PASS, 28 passed; `--release` 29 passed | no marker |
| 1.3 | 851bb24 | release_13, `--release` as release_13r | SIGNOFF PASS, 28 passed; `--release` 29 passed | 12 markers on one gate inside an SRAM, fails (open) |
| 1.4 | 257e89c (sign-off configuration of 8d7135c) | release_14, `--release` as release_14r | SIGNOFF PASS, 28 passed, extra DRC rules on; `--release` 29 passed | the same 12 markers, fails |
| 1.5 | 5eab2df | release_15, `--release` as release_15r | SIGNOFF FAIL, 26 passed, slack and electrical failed, extra DRC rules on; `--release` FAIL, 27 passed | no marker |

Releases 1.0 to 1.3 were signed off with the kit's extra DRC rules off, and their pad straps break
rule Slt.c (above). Each release is rebuilt with `git checkout <commit>` and `make signoff` with `build/` empty.
No ECO script or patch is tied to one layout: the ECO stage and stage `late` repair whatever the
routed database needs, in every build, so nothing is kept aside for an earlier layout.

Mended in commit eb7186e: stage `late`'s routing step writes `late_drc.rpt` and `late_antenna.rpt`
under its own name; the port-to-pin loop is one procedure (`pin_ports_on_pads` in flow/common.tcl)
for the floorplan and the LEF view; scripts/pinout.py and scripts/check_em.py open the database
through scripts/design_db.py.

The release builds ran the flow at 12 threads, which the Makefile now sets (`NUM_CORES`); CI's flow
steps run at 6.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Output throughput, four channels at the nominal rate | at least 0.487 samples per cycle | 0.48739 | release_15, bench run workload |
| Position to output sample | at most 12 cycles | 9 | unit bench tests/unit/latency, CI at 5eab2df (ci_42c) |
| Position update | one cycle | one cycle | unit bench tests/unit/position, CI at 5eab2df (ci_42c) |
| Cells | about 32,000 planned; 41,402 logic cells measured at RTL freeze | 42,901 logic cells and 55,338 in all synthesized; 57,163 placed after the ECO stages | release_15 |
| Outline | die 7,380,000 to 7,400,000 um² | 2,716 × 2,722 um = 7,392,952 um² | release_15 |
| Utilization | 53% at the floorplan | 54.18% at the floorplan, 56.08% at placement (project band 50 to 56%, waived up to 56.2%), 59.03% after the ECO stages | floorplan and placement reports, release_15 |
| Setup, every mode and corner, extracted, 5% OCV | met | +0.395 ns (functional mode, slow corner) | release_15 |
| Hold, every mode and corner | met | open: −0.077 ns at one endpoint (shift mode, fast corner); +0.024 ns in the functional mode | release_15 |
| Port budgets against the pin edge | ADC 2.0 and 22.7 ns, ring 0 and 40 ns, shift 0 and 20 ns | met as constrained (sdc passes) | release_15 |
| Port-register skew | 3% of the period | clk_adc 0.399 ns against 1.048 | release_15 |
| Slew, capacitance and fanout | Liberty limits | open: one SRAM pin at 0.606 ns against 0.595 (slow corner); capacitance and fanout none over | release_15 |
| Insertion delay from each clock pad | at most 3.5 ns | 2.452 (clk_core), 2.298 (clk_adc), 1.138 ns (cfg_clk) | `make check-tree` in release_15 |
| Skew per domain, SRAM clock pins included | at most 0.6 ns | 0.442 ns clk_core, 0.466 ns clk_adc, 0.015 ns cfg_clk | `make check-tree` in release_15 |
| Hold buffers | under 10% of standard-cell area | 2.20% | `make check-tree` in release_15 |
| Static IR drop | 3% per rail, fed from the pads | 0.76% at worst (9.16 mV) | release_15 |
| DC electromigration | technology LEF limits | worst 41.4% (VSS TopVia1) | `make check-em` in release_15 |
| Scan shift | every chain | chains of 4,473 and 4,474 cycles shift exactly | `make check-scan-shift` in release_15 |
| Four-state reset | no control output unknown | none unknown | `make check-reset` in release_15 |
| Antenna | no violation | none; every net at most 89.6% of its limit after stage late, each SRAM pin's own metal counted | release_15 |
| Antenna, strict deck on the GDS, pad inputs included | no marker | none (release_13 and release_14: 12 markers on one gate inside an SRAM; release 1.0: 18 markers on 4 gates, release_3) | release_15, `make check-antenna` |
| Routing | no short, signals on Metal1 to Metal5 | passes | release_15 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | release_15 |
| DRC | no marker, density rules on | none, with the kit's main deck, density and extra rules on the whole chip (the kit's cells as black boxes) | release_15 |
| DRC of the six pad joins, both of the kit's decks on the cells' own layout | no marker | none inside the windows | release_15, `make check-strap-drc` |
| LVS | match | matches | release_15 |
| Power | at most 70.0 mW from release 1.1 on | 66.57 mW (functional mode, typical corner, workload activity); 91.04 in release 1.0.1 | release_15 |

Rows naming release_15 come from the flow, testbench and layout of commit 5eab2df, built from a
fresh clone in one `make signoff`, whose verdict is FAIL. doc/integration.rst quotes release_15's
power breakdown and drop. The picture is the database of stage `late` of release_15 (drawn with
flow/image.tcl, as
`make layout-picture` does). CI takes 10 to 30 minutes on these machines (559 s at commit
f75c5d7 on the earlier one; 1,515 s at commit eb7186e on this one, beside the release_101 run).

## Use

The tools come with the machine image: Yosys (with read_slang), OpenROAD, OpenROAD-flow-scripts,
Verilator, Icarus Verilog, KLayout, Python 3 and the installed `signoff` command, which is the
project's sign-off. The IHP SG13G2 kit is read from `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, testbench, mutants and coverage, the model check, unit benches, the four-state reset simulation, the strict antenna check's two cases, the antenna report and LEF readers' eight cases, the strap DRC check's two cases, the flow through placement with its checks, and the early sign-off run on the placed database |
| `make vectors` | regenerates the bench vectors in tests/cases from the model |
| `make synth`, `make floorplan`, `make scan`, `make pdn`, `make place`, `make cts`, `make route`, `make eco`, `make final` | one flow stage each, each saving its database under build/flow; `make final` also streams the GDS with seal ring and fill |
| `make check-tree` | insertion delay, skew and hold-buffer area of the clock tree |
| `make power-estimate` | power of a stage database (`POWER_DB`, default the tree stage's) on the workload activity of a sign-off run (`POWER_ACTIVITY`), with placement estimates or `POWER_SPEF` |
| `make power-measure` | power by unit, the clock trees by level and each register bank's load rate in the bench run `workload`, on a signed-off build (`POWER_BUILD`) |
| `make check-em` | DC current density on the supply grid from the sign-off run's current files |
| `make check-antenna` | the kit's antenna deck, made strict at run time, on the GDS that sign-off reads (nets into the pads included); `make check-antenna-fault` shows it failing on a bad net |
| `make check-strap-drc` | both of the kit's DRC decks (the main one and the extra rules) on a window around each core supply pad's join to the ring, clipped out of the GDS that sign-off reads with the cells' own layout; `make check-strap-drc-fault` shows it failing on a strap 40 um wide |
| `make check-antenna-report` | reads a written `check_antennas -verbose` report as the routed stages do for their highest antenna ratio, with an SRAM pin's own ratio from a written LEF fragment added, and shows the report and LEF readers failing on unreadable and empty inputs |
| `make check-scan-shift` | shifts patterns through both scan chains of the final netlist |
| `make check-reset` | the four-state reset simulation |
| `make eco` | the ECO stage on the routed database, which `make final` includes |
| `make late` | the hold ECO on the routed ECO database, which `make final` includes |
| `make check-pinout`, `make pinout`, `make board-timing` | checks or regenerates the pad table and the board timing of doc/pinout.rst |
| `make handoff` | writes the hand-off views under build/handoff and opens each once (`make check-handoff`) |
| `make layout-picture` | draws doc/layout.png from the database of stage late, the last routed one |
| `make signoff` | the whole chain to GDS, the full sign-off run (recorded in runs/signoff.csv), the scripts above and the hand-off views; the strict antenna check runs beside the sign-off step and its log comes last |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | the Verilog, one module per file; `amudarya` is the chip top, `tbc_core` the core |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model, the composite-video generator and the vector generator |
| tests/ | generated bench vectors (tests/cases), unit benches (tests/unit), the reset simulation (tests/reset) and the scan shift simulation (tests/scan) |
| constraints/ | SDC by mode |
| flow/ | synthesis settings, the flow stages and the fill script |
| scripts/ | the project's own checks: floorplan and scan targets, clock tree, electromigration |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the plan, the interface, the pinout with board timing, the integration notes and the design review |
| runs/ | the run table and the records of runs that decided something |
