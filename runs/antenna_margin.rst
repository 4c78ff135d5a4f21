Antenna margin
==============

Release 1.0 failed the strict antenna check at two places (runs, "Third release run"). These runs
found the cause in the drawn layout and tried the repair on release_3's stage-late database before
the flow was changed (commit eb7186e). None of them is a build; each read a copy of the database and
wrote nothing back.

Drawn against LEF figures
-------------------------

The two nets were traced in release_3's GDS with KLayout, layer by layer as the deck joins them,
and compared with ``check_antennas -net ... -verbose`` on the LEF figures.

.. list-table::
   :header-rows: 1

   * - Net, gate
     - LEF figures
     - Drawn
     - Difference
   * - ``u_core.u_replace_store_3.memory_data[27]``, ``hold22504/A``, at Metal3
     - 196.9
     - 200.8
     - the cell's own Metal1 on pin A, 0.422 um² on a gate of 0.109 um² (3.9 points)
   * - ``net564``, SRAM ``A_BIST_BM[33]`` of ``u_line_store_0``, at Metal4
     - 194.9
     - 200.3
     - the SRAM's Metal1 (0.255 um²) and extra Metal2 (0.068 um²) behind the pin on a gate of
       0.201 um² (5.4 points over the route alone)

Gate areas and the routed wire areas agree with the LEF figures to the third digit. The difference
is metal that the LEF figures leave out, and from the library's LEF it is 5.3 points at most on a
standard cell input (``sg13g2_sdfbbp_1/SET_B``). The flow's margin of 10%, 20 points on the limit of
200, covers the larger of the two measured differences about four times.

The tie net ``net564`` is 600 um long because global placement moved its tie cell from the pin,
where the floorplan had put it, to the middle of the core. On release_3's databases 908 of the 1,684
tie nets into SRAM pins were over 50 um long after global placement (median 76 um, 90th percentile
592 um), and none at the floorplan (2.85 um each).

Repair attempts on release_3's stage-late database
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What ran
     - Result
   * - ``-ratio_margin``
     - global route for guides, then ``repair_antennas sg13g2_antennanp -ratio_margin 10`` on the
       detailed routes (4 threads)
     - highest ratio 99.7% of its limit (``u_core.u_profile.g_channel[2].time_mid[6]`` into
       ``_51993_/A``, Metal4), yet ``GRT-0012 Found 0 antenna violations`` and no diode; stopped
       in the detailed routing that followed
   * - limits lowered
     - the same, with every PAR and CAR limit lowered by 10% in the session for the repair call
       and put back after it, then detailed routing (8 threads, 1,019 s)
     - 41 nets found and 64 diodes inserted; the router went from 824 markers to 0 in five
       iterations; highest ratio after it 195.4% of its limit (``net20207`` into
       ``place19985/A``, Metal4)

On the second attempt the router rerouted ``net20207`` after its diode went in, and the diffusion
that had protected ``place19985/A`` from Metal4 (ratio 392 against a limit of 56,544 before) joined
it only higher up, so the same area stood against the plain limit of 200. The flow's repair
therefore checks again after each detailed routing and repairs up to twice per stage; this attempt
ran one pass only. The limits read back after the call were the technology's own (CAR 30 on Cont, 200 on Metal1 to
TopMetal2, PAR 20 on the vias).

Tie cells pulled to their pins
------------------------------

The placement stage of commit eb7186e was run on release_3's global placement (4 threads): it
pulled 44 ADC capture registers, 763 cells on SRAM data pins and 1,684 tie cells, legalised with
an average displacement of 2.5 um, and wrote a placement report equal to release_3's (50,336 cells,
54.93%, setup WNS −1.516 ns before the tree). The longest tie net into an SRAM pin was 38 um.
