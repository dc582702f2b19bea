Runs
====

This folder keeps the table of implementation runs and a short record of
each run that decided something. Databases, logs and full reports stay in
the build folder and are rebuilt by ``make``; the excerpts below are copied
from the reports that the runs wrote. The pictures are
generated files: ``flow/image.tcl`` draws each level at the end of
placement, and ``make runs-pictures`` reduces them with ImageMagick. The
placement pictures of ``rrb_port`` and ``bitonto_rrb`` come from runs P13
and T32, and ``make final-pictures`` draws the routed levels, here of runs P34 and
T34 (P35 is P34 built again).
The overflow maps of runs T12 and T14 are drawn by
``scripts/overflow_map.tcl`` from a global route database and its
congestion report (``LEVEL=bitonto_rrb BUILD_DIR=build/bitonto_rrb openroad
-exit scripts/overflow_map.tcl``, with ``MAP_PICTURE`` naming the output).

``signoff.csv`` holds the main figures of each level's last recorded whole
sign-off, which the record check compares against. It is written by
``signoff run --record``, and its rows come from the whole runs on the
databases of P6 and T4.

Table of runs
-------------

Slack figures are at the SS corner (0.63 V, 100 C) with 5% derates and
27 ps of setup uncertainty. Up to run T2 they are read on placed databases
with ideal clocks and estimated wire parasitics; from run P5 on they are
``signoff``'s, on extracted parasitics, with the worst hold of any mode
and corner. Hold, overflow and DRC are reported once the clock tree and
routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers (func / shift)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - rrb_port
     - placement
     - -308.8
     - -122,254
     - not run
     - no tree
     - not run
     - not run
     - 4,404 (synthesis)
     - `p1_port_first_place <p1_port_first_place.rst>`_
   * - P2
     - rrb_port
     - placement
     - -67.0
     - -522
     - not run
     - no tree
     - not run
     - not run
     - 6,359
     - `p2_port_input_registers <p2_port_input_registers.rst>`_
   * - P3
     - rrb_port
     - placement
     - +1.4
     - 0
     - not run
     - no tree
     - not run
     - not run
     - 6,352
     - `p2_port_input_registers <p2_port_input_registers.rst>`_
   * - T1
     - bitonto_rrb
     - global placement
     - -1,020 (unrepaired)
     - not read
     - not run
     - no tree
     - not run
     - not run
     - 32,200 (synthesis)
     - `t1_top_first_place <t1_top_first_place.rst>`_
   * - P4
     - rrb_port
     - global route
     - -22.3 (after tree, SS)
     - not read
     - +10.0
     - not read
     - 0
     - not run
     - 6,352 (placed)
     - `p4_port_clock_tree <p4_port_clock_tree.rst>`_
   * - T2
     - bitonto_rrb
     - placement
     - +63.3 (inside the top)
     - not read
     - not run
     - no tree
     - not run
     - not run
     - 84,125 (placed, macros included)
     - `t2_top_place <t2_top_place.rst>`_
   * - T3
     - bitonto_rrb
     - global route study
     - not read
     - not read
     - not read
     - not read
     - 16,871 to 140,575
     - not run
     - 84,125 (placed, macros included)
     - `t3_top_global_route <t3_top_global_route.rst>`_
   * - P5
     - rrb_port
     - GDS and whole sign-off
     - -637.5 (sign-off)
     - -4,414
     - -209.2 (shift)
     - not read
     - 0
     - 0
     - 6,430 (cells)
     - `p5_port_first_signoff <p5_port_first_signoff.rst>`_
   * - I1
     - both
     - idle power, synthesized netlists
     -
     -
     -
     -
     -
     -
     -
     - `p6_port_idle_gate <p6_port_idle_gate.rst>`_
   * - P6
     - rrb_port
     - GDS and whole sign-off
     - -641.8 (sign-off)
     - -7,002
     - -227.4 (shift)
     - not read
     - 0
     - 0
     - 6,509 (cells)
     - `p6_port_idle_gate <p6_port_idle_gate.rst>`_
   * - IR1
     - bitonto_rrb
     - static IR on the floorplan grid
     -
     -
     -
     -
     -
     -
     -
     - `t4_top_first_signoff <t4_top_first_signoff.rst>`_
   * - T4
     - bitonto_rrb
     - GDS and whole sign-off
     - -413.3 (flat)
     - -455,215
     - -852.3 (shift, flat)
     - 20,151 / not read
     - 32,771
     - 66,495
     - not read
     - `t4_top_first_signoff <t4_top_first_signoff.rst>`_
   * - P7
     - rrb_port
     - clock tree (stopped)
     - -96 (tree)
     -
     -
     - 11,703 / not read
     -
     -
     -
     - `p9_port_closure_round <p9_port_closure_round.rst>`_
   * - P8
     - rrb_port
     - global route (stopped)
     -
     -
     -
     - not read
     - 167
     -
     -
     - `p9_port_closure_round <p9_port_closure_round.rst>`_
   * - P9
     - rrb_port
     - detailed route
     - -72.0 (global route)
     - -337
     - +12.1 (global route)
     - 4,316 / 319
     - 0
     - 7 (stopped)
     -
     - `p9_port_closure_round <p9_port_closure_round.rst>`_
   * - T5
     - bitonto_rrb
     - global route
     - -1,151.6 (global route)
     - -393,815
     - -34.8 (global route)
     - 24,166 / not read
     - 17,180
     - not run
     -
     - `t5_top_band_chains <t5_top_band_chains.rst>`_
   * - T6
     - bitonto_rrb
     - global route
     - -1,152.6 (global route)
     - -986,292
     - -38.1 (global route)
     - 24,444 / 100
     - 802
     - not run
     -
     - `t5_top_band_chains <t5_top_band_chains.rst>`_
   * - S1
     - rrb_port
     - clock tree
     - -75.6 (clock tree)
     - -435
     - +13.6 (``shift``, before its repair)
     - 4,230 / 0
     - not run
     - not run
     -
     - `s1_scan_chain_ends <s1_scan_chain_ends.rst>`_
   * - T7
     - bitonto_rrb
     - clock tree (stopped in hold repair)
     - -374.6 (tree)
     -
     -
     - 32,858 (stopped at the limit) / not run
     -
     -
     -
     - `t7_top_bank_entries <t7_top_bank_entries.rst>`_
   * - T8
     - bitonto_rrb
     - placement (stopped)
     -
     -
     -
     - not read
     -
     -
     -
     - `t7_top_bank_entries <t7_top_bank_entries.rst>`_
   * - T9
     - bitonto_rrb
     - placement (stopped)
     -
     -
     -
     - not read
     -
     -
     -
     - `t7_top_bank_entries <t7_top_bank_entries.rst>`_
   * - T10
     - bitonto_rrb
     - global route
     - -1,163.6 (global route)
     - -383,726
     - -90.3 (global route)
     - 22,292 / 83
     - 9,768
     - not run
     -
     - `t7_top_bank_entries <t7_top_bank_entries.rst>`_
   * - M1
     - protocol models
     - model check
     -
     -
     -
     -
     -
     -
     -
     - `m1_caught_frame_lead <m1_caught_frame_lead.rst>`_
   * - V1
     - both, views of P6 and T4
     - hand-off views read back
     - -413.2 (top netlist, partition view)
     - -389,402
     - -97.5
     -
     -
     -
     -
     - `v1_handoff_views <v1_handoff_views.rst>`_
   * - C1
     - both, clock-tree databases of P9 and T6
     - clock tree
     - -62.0 (partition, clock tree)
     -
     - +16.3 (partition, clock report)
     - 3,276 / 230 (partition), 23,487 / 244 (top)
     - not run
     - not run
     -
     - `c1_clock_budget <c1_clock_budget.rst>`_
   * - P10
     - rrb_port
     - detailed route from P9's global route (stopped); ECO test on the P6 database
     - -72.0 (global route)
     - -337
     - +12.1 (global route)
     - 4,316 / 319 (P9 database)
     - 0
     - 5,151 after 2 passes (stopped)
     -
     - `p10_port_detailed_route <p10_port_detailed_route.rst>`_
   * - P11
     - rrb_port
     - global route, stopped before detailed route
     - -142.5 (global route, after the pad band)
     -
     -
     - not read
     - 0
     - not run
     -
     - `p11_port_integrated <p11_port_integrated.rst>`_
   * - P12
     - rrb_port
     - detailed route pass 0, stopped
     - -26.3 (global route)
     - -125
     - +11.3 (global route)
     - 2,162 / 539
     - 0
     - 3,553 at 30% of pass 0
     -
     - `p11_port_integrated <p11_port_integrated.rst>`_
   * - P13
     - rrb_port
     - detailed route
     - -25.5 (global route)
     - -53
     - +12.4 (global route)
     - 2,341 / 124
     - 0
     - 2,560 after 2 passes
     -
     - `p11_port_integrated <p11_port_integrated.rst>`_
   * - T11
     - bitonto_rrb
     - global route
     - -938.3 (global route)
     - -121,955
     - -43.3 (global route)
     - 18,244 / 1,604
     - 8,091
     - not run
     -
     - `t11_top_integrated <t11_top_integrated.rst>`_
   * - P14
     - rrb_port
     - clock tree, stopped
     -
     -
     -
     - not read
     - not run
     - not run
     - 12,765 (outline, over the goal)
     - `p11_port_integrated <p11_port_integrated.rst>`_
   * - P15
     - rrb_port
     - GDS and whole sign-off
     - -33.1 (sign-off)
     - -166
     - -73.0 (shift)
     - 2,623 / 391
     - 0
     - 0
     - 12,698 (outline)
     - `p11_port_integrated <p11_port_integrated.rst>`_
   * - T12
     - bitonto_rrb
     - global route
     - -1,414.7 (global route, before repair)
     - -91,065
     - -57.2 (global route)
     - 17,047 / 1,682
     - 6,951
     - not run
     - 141,536 (die)
     - `t11_top_integrated <t11_top_integrated.rst>`_
   * - P16
     - rrb_port
     - GDS and whole sign-off
     - -5.1 (sign-off)
     - -17
     - -3.3
     - 2,354 / 363
     - 0
     - 0
     - 12,698 (outline)
     - `p16_port_clock_corners <p16_port_clock_corners.rst>`_
   * - P17
     - rrb_port
     - GDS and whole sign-off
     - -13.9 (sign-off)
     - -123
     - -4.8
     - 1,639 / 362
     - 0
     - 0
     - 12,698 (outline)
     - `p16_port_clock_corners <p16_port_clock_corners.rst>`_
   * - P18
     - rrb_port
     - GDS, partial sign-off
     - -9.2 (sign-off)
     -
     - -6.2
     - 1,639 / 0
     - 0
     - 0
     - 12,698 (outline)
     - `p16_port_clock_corners <p16_port_clock_corners.rst>`_
   * - P20
     - rrb_port
     - GDS and whole sign-off
     - +3.2 (sign-off)
     - 0
     - -9.4
     - not read / 0
     - 0
     - 0
     - 12,698 (outline)
     - `p16_port_clock_corners <p16_port_clock_corners.rst>`_
   * - E1
     - rrb_port
     - ECO on P20, GDS and whole sign-off
     - +3.1 (sign-off)
     - 0
     - +3.0
     - P20's tree, 227 in the ECO
     - not read
     - 0
     - 12,698 (outline)
     - `e1_port_eco <e1_port_eco.rst>`_
   * - P21
     - rrb_port
     - GDS, slack and clocks
     - +1.6 (sign-off)
     - 0
     - -7.8
     - 1,410 / not read
     - 0
     - 0
     - 12,698 (outline)
     - `p21_port_free_branch <p21_port_free_branch.rst>`_
   * - P22
     - rrb_port
     - GDS and whole sign-off
     - -2.8 (sign-off)
     - -2.8
     - -9.8
     - 1,402 / 271
     - 0
     - 0
     - 12,698 (outline)
     - `p21_port_free_branch <p21_port_free_branch.rst>`_
   * - P23
     - rrb_port
     - GDS and whole sign-off
     - -1.9 (sign-off)
     - -1.9
     - -5.9
     - 1,402 / 271
     - 0
     - 0
     - 12,698 (outline)
     - `p21_port_free_branch <p21_port_free_branch.rst>`_
   * - P24
     - rrb_port
     - GDS, slack and clocks
     - +11.6 (sign-off)
     - 0
     - -0.9
     - 1,296 / 283
     - 0
     - 0
     - 12,698 (outline)
     - `p21_port_free_branch <p21_port_free_branch.rst>`_
   * - E2
     - rrb_port
     - ECO on P24, GDS and whole sign-off
     - +11.4 (sign-off)
     - 0
     - -1.1
     - P24's tree, 8 cells in the ECO
     - 0
     - 0
     - 12,698 (outline)
     - `p21_port_free_branch <p21_port_free_branch.rst>`_
   * - E3
     - rrb_port
     - ECO on P24, 10 ps hold margin, GDS and whole sign-off (PASS)
     - +11.4 (sign-off)
     - 0
     - +4.4
     - P24's tree, 67 in the ECO
     - 0
     - 0
     - 12,698 (outline)
     - `p21_port_free_branch <p21_port_free_branch.rst>`_
   * - P25
     - rrb_port
     - make from an empty folder on commit 0389be4, GDS, views and whole sign-off (PASS)
     - +11.4 (sign-off)
     - 0
     - +4.4
     - 1,296 / 283, 29 at global route, 67 in the ECO
     - 0
     - 0
     - 12,698 (outline)
     - `p25_port_clean_build <p25_port_clean_build.rst>`_
   * - P26
     - rrb_port
     - make from an empty folder on the RTL of 0156806, GDS, views and whole sign-off (FAIL: slack, goals)
     - -6.2 (sign-off)
     - -6.2
     - +2.5
     - 1,417 / 230, 145 at global route, 66 in the ECO
     - 0
     - 0
     - 12,966 (outline, over the goal)
     - `p25_port_clean_build <p25_port_clean_build.rst>`_
   * - P27
     - rrb_port
     - mapping buffers removed at the floorplan, ready register by its pins; stopped at the route stage
     - -42.8 (after the tree, flow's own)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 12,543 (outline)
     - `p27_port_outline <p27_port_outline.rst>`_
   * - P27b
     - rrb_port
     - as P27 with the mapping buffers kept; stopped at the route stage
     - -22.1 (after the tree, flow's own)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 12,966 (outline, over the goal)
     - `p27_port_outline <p27_port_outline.rst>`_
   * - P28
     - rrb_port
     - make from synthesis on commit 4618da2, GDS, views and whole sign-off (FAIL: slack, ir)
     - -1.4 (sign-off)
     - -1.4
     - +7.3
     - 1,698 / 321, 34 at global route, 72 in the ECO
     - 0
     - 0
     - 12,543 (outline)
     - `p27_port_outline <p27_port_outline.rst>`_
   * - P29
     - rrb_port
     - ECO of 59f26b1 on P28 (clock buffers off the row ends), GDS and whole sign-off (FAIL: slack)
     - -1.1 (sign-off)
     - -1.1
     - -6.2
     - P28's, 72 in the ECO
     - 0
     - 0
     - 12,543 (outline)
     - `p27_port_outline <p27_port_outline.rst>`_
   * - P30
     - rrb_port
     - second ECO pass of 8ab2973 on P29, GDS, views and whole sign-off (PASS)
     - +0.2 (sign-off)
     - 0
     - +5.2
     - 1,698 / 321, 34 at global route, 72 and 148 in the ECO
     - 0
     - 0
     - 12,543 (outline)
     - `p27_port_outline <p27_port_outline.rst>`_
   * - T13
     - bitonto_rrb
     - global route
     - -789.5 (global route, before repair)
     - -78,756
     - +4.2 (global route)
     - 16,602 / 1,104
     - 329
     - not run
     - 141,536 (die)
     - `t13_top_return_over_banks <t13_top_return_over_banks.rst>`_
   * - T14
     - bitonto_rrb
     - global route
     - -955.2 (global route, before repair)
     - -72,503
     - +9.4 (global route)
     - 16,596 / 1,388
     - 175
     - not run
     - 141,536 (die)
     - `t13_top_return_over_banks <t13_top_return_over_banks.rst>`_
   * - T15
     - bitonto_rrb
     - global route
     - -438.1 (global route, before repair)
     - -447,382
     - -76.9 (global route)
     - 19,031 / 5,475
     - 398
     - not run
     - 141,536 (die)
     - `t13_top_return_over_banks <t13_top_return_over_banks.rst>`_
   * - T16
     - bitonto_rrb
     - global route
     - -316.6 (global route, before repair)
     - -93,082
     - -107.8 (global route)
     - 16,032 / 2,058
     - 8,542
     - not run
     - 141,536 (die)
     - `t16_top_timing_classes <t16_top_timing_classes.rst>`_
   * - T17
     - bitonto_rrb
     - global route
     - -264.1 (global route, before repair, 3 passes); -504.4 (20 passes)
     - -53,639; -118,128
     - +6.1; -34.1
     - 17,288 / 3
     - 281 (3 passes); 0 (20 passes)
     - not run
     - 141,536 (die)
     - `t17_top_tree_gates <t17_top_tree_gates.rst>`_
   * - T18
     - bitonto_rrb
     - global route
     - -640.0 (global route, before repair, 20 passes)
     - -159,313
     - +7.6 (global route)
     - 17,289 / 63
     - 1
     - not run
     - 141,536 (die)
     - `t17_top_tree_gates <t17_top_tree_gates.rst>`_
   * - T19
     - bitonto_rrb
     - global route, repaired
     - -557.0 before repair; -429.7 after (global route)
     - -142,790; -101,986
     - +7.4; +13.7 (global route, SS)
     - 16,374 / 1,995
     - 0
     - not run
     - 141,536 (die)
     - `t19_top_repair_classes <t19_top_repair_classes.rst>`_
   * - T20
     - bitonto_rrb
     - global route, repaired
     - -632.0 (global route, before repair; repair not finished)
     - -147,819
     - -1.4 (global route, SS)
     - 16,360 / 2,895
     - 8
     - not run
     - 141,536 (die)
     - `t19_top_repair_classes <t19_top_repair_classes.rst>`_
   * - T21
     - bitonto_rrb
     - tree and global route (repair stopped); read return fixes tried on T19's global route
     - -363.2 (global route, before repair)
     - -69,149
     - -21.5 (global route, SS and FF)
     - 24,448 / 4,190
     - 4
     - not run
     - 141,536 (die)
     - `t21_top_read_return <t21_top_read_return.rst>`_
   * - P31
     - rrb_port
     - GDS and views from an empty build folder on d466aae, the same checksums as P30 from synthesis to the final database
     - as P30
     - as P30
     - as P30
     - as P30
     - 0
     - 0
     - 12,543 (outline)
     - `t22_top_macro_clock <t22_top_macro_clock.rst>`_
   * - T22
     - bitonto_rrb
     - global route (repair stopped)
     - -551.0 (global route, before repair)
     - -49,724
     - -20.5 (global route)
     - 24,092 / 67
     - 43,925, 87 markers
     - not run
     - 141,536 (die)
     - `t22_top_macro_clock <t22_top_macro_clock.rst>`_
   * - T23
     - bitonto_rrb
     - tree, global route and the route stage's setup repair; the stage's 5-hour time-out ended it in the hold repair
     - -551.0 (global route, before repair); -262.5 after the setup repair, by its own estimate
     - -99,615; -34,988
     - -28.6 (global route, before the hold repair)
     - 5,904 / 67
     - 11, 9 markers
     - not run
     - 141,536 (die)
     - `t22_top_macro_clock <t22_top_macro_clock.rst>`_
   * - T24
     - bitonto_rrb
     - tree, its repair and global route of 1f1aa7e on T23's placement (route stage's repair not run)
     - -41.5 (placement parasitics, after the tree repair); -551.0 (global route, before repair)
     - -6,120; -76,249
     - -25.3 (global route, before repair)
     - 5,340 / 67
     - 2, 1 marker
     - not run
     - 140,354 (die)
     - `t22_top_macro_clock <t22_top_macro_clock.rst>`_
   * - T25
     - bitonto_rrb
     - detailed route of T24's global route, stopped in its second pass
     - as T24
     - as T24
     - as T24
     - 5,340 / 67
     - 2, 1 marker
     - 215,094 after the first pass
     - 140,354 (die)
     - `t25_top_detailed_route <t25_top_detailed_route.rst>`_
   * - T26
     - bitonto_rrb
     - ``make final-bitonto_rrb`` on ba44bb8 to global route; detailed route stopped before its first pass
     - -55.6 (placement parasitics, after the tree repair); -523.0 (global route)
     - -79,947 (global route)
     - -3.3 (global route)
     - 5,329 / 66
     - 8 markers
     - not run
     - 140,354 (die)
     - `t25_top_detailed_route <t25_top_detailed_route.rst>`_
   * - T27
     - bitonto_rrb
     - one detailed route pass on T26's global route, final database, flat timing, clock arrivals, idle power, part of the sign-off
     - -623.7 (flat, func, SS)
     - -216,527 (flat)
     - -90.1 (flat, shift, FF); -54.8 (flat, func, FF)
     - 5,329 / 66
     - 8 markers
     - 219,379 (63,354 markers)
     - 140,354 (die)
     - `t25_top_detailed_route <t25_top_detailed_route.rst>`_, `t27_top_paths <t27_top_paths.rst>`_
   * - X1
     - bitonto_rrb
     - T26's global route at a layer adjustment of 0.15, ended by its 2-hour limit
     -
     -
     -
     -
     - remained after 20 passes
     - not run
     - 140,354 (die)
     - `t25_top_detailed_route <t25_top_detailed_route.rst>`_
   * - X2
     - bitonto_rrb
     - T26's global route at a layer adjustment of 0.15 with 3 congestion passes
     -
     -
     -
     -
     - 2,911, 2,635 markers
     - not run
     - 140,354 (die)
     - `t25_top_detailed_route <t25_top_detailed_route.rst>`_
   * - IR2
     - bitonto_rrb
     - static IR on the floorplan grid, M6 straps every 8.64 um
     -
     -
     -
     -
     -
     -
     - 141,244 (die)
     - `t28_top_band_capacity <t28_top_band_capacity.rst>`_
   * - T28
     - bitonto_rrb
     - global route at 0.15, stopped after 20 congestion passes
     - -79.7 (tree, placement parasitics)
     -
     -
     - 5,816 / 67
     - remained after 20 passes
     - not run
     - 141,244 (die)
     - `t28_top_band_capacity <t28_top_band_capacity.rst>`_
   * - X3
     - bitonto_rrb
     - T28's global route at 0.10
     - -655.1 (global route, before repair)
     - -80,190
     -
     - 5,816 / 67
     - 45, 44 markers
     - not run
     - 141,244 (die)
     - `t28_top_band_capacity <t28_top_band_capacity.rst>`_
   * - X4
     - bitonto_rrb
     - T28's global route at 0.20, stopped in its 14th pass
     -
     -
     -
     - 5,816 / 67
     - not read
     - not run
     - 141,244 (die)
     - `t28_top_band_capacity <t28_top_band_capacity.rst>`_
   * - X5
     - bitonto_rrb
     - X3 with nets over 60 um on M4 to M7
     - -521.1 (global route, before repair)
     - -16,748
     -
     - 5,816 / 67
     - 172,522
     - not run
     - 141,244 (die)
     - `t28_top_band_capacity <t28_top_band_capacity.rst>`_
   * - T29
     - bitonto_rrb
     - three detailed route passes on X3's global route, then stopped
     -
     -
     -
     - 5,816 / 67
     - 45, 44 markers
     - 60,907 after pass 3, 68,884 (43,638 markers) after pass 2
     - 141,244 (die)
     - `t28_top_band_capacity <t28_top_band_capacity.rst>`_
   * - IR3
     - bitonto_rrb
     - static IR on T28's floorplan grid, M5 straps every 4.32 and 6.48 um
     -
     -
     -
     -
     -
     -
     - 141,244 (die)
     - `t30_top_strap_pitch <t30_top_strap_pitch.rst>`_
   * - X6
     - bitonto_rrb
     - T28's tree with M5 straps every 4.32 um, global route at 0.10; detailed route stopped at 90% of its first pass
     - -522.1 (global route, before repair)
     - -46,047
     -
     - 5,816 / 67
     - 0
     - 79,187 at 90% of pass 1 (T29: 118,218)
     - 141,244 (die)
     - `t30_top_strap_pitch <t30_top_strap_pitch.rst>`_
   * - IR4
     - bitonto_rrb
     - static IR on T30's floorplan grid
     -
     -
     -
     -
     -
     -
     - 141,267 (die)
     - `t30_top_strap_pitch <t30_top_strap_pitch.rst>`_
   * - T30
     - bitonto_rrb
     - GDS (``make final-bitonto_rrb`` on ac52607); sign-off groups run apart
     - -278.6
     - about -29,200
     - -70.1
     - 4,738 / 28
     - 0
     - 0 after 15 passes
     - 141,267 (die)
     - `t30_top_strap_pitch <t30_top_strap_pitch.rst>`_
   * - X7
     - bitonto_rrb
     - ``flow/eco.tcl`` pass 1 on a copy of T30's routed database; stopped in setup repair (GRT-0703)
     - -218.6 (ECO's own timing at its start)
     -
     -
     - 4,738 / 28
     -
     -
     - 141,267 (die)
     - `t30_top_strap_pitch <t30_top_strap_pitch.rst>`_
   * - X8
     - bitonto_rrb
     - X7 without the ECO's clock buffer moves; stopped at the same place
     - -218.6
     -
     -
     - 4,738 / 28
     -
     -
     - 141,267 (die)
     - `t30_top_strap_pitch <t30_top_strap_pitch.rst>`_
   * - P32
     - rrb_port
     - make from synthesis on the mended RTL, ECO stage again on 4613502, GDS, views and whole sign-off (FAIL: slack, clocks, record)
     - -3.4 (sign-off)
     - -3.4
     - +3.6
     - 2,129 / 322, 32 at global route, 61 and 74 in the ECO
     - 0
     - 0
     - 12,698 (outline)
     - `p32_retry_mends <p32_retry_mends.rst>`_
   * - P33
     - rrb_port
     - P32's routed database through the ECO stage of c40649e (clock delay buffers), GDS, views and whole sign-off with --record (SIGNOFF PASS)
     - +6.1 (sign-off)
     - 0
     - +3.6
     - 2,129 / 322, 32 at global route, 61 and 74 in the ECO
     - 0
     - 0
     - 12,698 (outline)
     - `p33_t33_signoff <p33_t33_signoff.rst>`_
   * - T31
     - bitonto_rrb
     - global route on the tree views of the partition before the retry mends, with a tie cell for each constant load; detailed route stopped at 80% of its first pass
     - -161.0 (global route)
     - -3,288
     - +12.1 (global route)
     - 4,823 / 684
     - 0
     - not run
     - 141,267 (die)
     - `p32_retry_mends <p32_retry_mends.rst>`_
   * - T32
     - bitonto_rrb
     - global route on P32's tree views with the band at 71.5 um; detailed route stopped at half of its first pass
     - -233.2 (global route)
     - -12,916
     - +18.2 (global route)
     - 5,909 / 314
     - 0
     - not run
     - 141,340 (die)
     - `p32_retry_mends <p32_retry_mends.rst>`_
   * - IR5
     - bitonto_rrb
     - ``make top-ir-floorplan`` on T32's grid
     - 
     - 
     - 
     - 
     - 
     - 
     - 141,340 (die); drop 1.432% (VDD), 1.425% (VSS)
     - `p32_retry_mends <p32_retry_mends.rst>`_
   * - T33
     - bitonto_rrb
     - make from synthesis on P32's routed views to detailed route; final stage with P33's partition; sign-off groups apart (FAIL: slack, electrical, drc)
     - -237.4 (sign-off)
     - -28,740
     - -39.8
     - 5,594 / 21
     - 0
     - 0 routed; 14 in the deck on the clock trunk (M4.W.3, M5.W.3)
     - 141,340 (die)
     - `p33_t33_signoff <p33_t33_signoff.rst>`_
   * - P34
     - rrb_port
     - make from an empty build folder at 4 threads, with the mends of 4ce4151; final stage and views again on 3ca1857 (netlist names); whole sign-off with --record (SIGNOFF PASS)
     - +8.5 (sign-off)
     - 0
     - +6.7
     - 1,332 / 325, 38 at global route, 153 and 142 in the ECO
     - 0
     - 0
     - 12,698 (outline)
     - `p34_t34_resets <p34_t34_resets.rst>`_
   * - T34
     - bitonto_rrb
     - make from synthesis on P33's routed views to detailed route (64 passes); final stage with P34's partition; sign-off groups apart (FAIL: slack, electrical, clocks, routing, macros, lvs, drc)
     - -217.8 (sign-off)
     - -34,990
     - -47.9
     - 5,906 / 20
     - 0
     - 2 routed; 24 in the deck (M4.W.3, M5.W.3, M7.W.3); 5 shorts in lvs
     - 141,340 (die)
     - `p34_t34_resets <p34_t34_resets.rst>`_
   * - P35
     - rrb_port
     - make from an empty build folder at 4 threads on 1eedd1a (P34 built again, every stage's figures P34's); whole sign-off without --record (SIGNOFF PASS, 29 checks with record)
     - +8.5 (sign-off)
     - 0
     - +6.7
     - 1,332 / 325, 38 at global route, 153 and 142 in the ECO
     - 0
     - 0
     - 12,698 (outline)
     - `p35_t35_rebuild <p35_t35_rebuild.rst>`_
   * - X9
     - bitonto_rrb
     - make to global route in a scratch folder on P35's views written before its ECO stage
     - -219.5 (global route)
     - -10,906
     - +9.0
     - 6,861 / 1,101
     - 0
     - not run
     - 141,340 (die)
     - `p35_t35_rebuild <p35_t35_rebuild.rst>`_
   * - T35
     - bitonto_rrb
     - make final-bitonto_rrb on P35's routed views to global route; its detailed route has not run
     - -177.2 (global route)
     - -9,501
     - -0.4
     - 5,950 / 25
     - 0
     - not run
     - 141,340 (die)
     - `p35_t35_rebuild <p35_t35_rebuild.rst>`_
