T13 and T14: the read return over the banks
============================================

Runs T13 and T14 move most of the read return out of the band and over the
macro row, where M6 is free but for the grid. Both start from the
floorplan, power grid and scan databases of run T12 (the same RTL, the
partition's clock-tree views of run P15) and rerun global placement, the
placement stage, the clock tree and global route with
``make global-route-bitonto_rrb ABSTRACT_SOURCE=9_cts``. Only
``flow/pair_channels.tcl`` differs from T12.

What the band carried in run T12
--------------------------------

The global route database of run T12 was read again to count, at each
column boundary (the centre line of the channel between two partitions),
the nets whose route guides cross it on a horizontal layer. Nets are
grouped by the register or stage that drives them, through any repair
buffers. Free tracks are the tracks of the layer in the band (59.9 um
between the partitions and the banks) or in the macro row (84.2 um), less
those that a grid strap or a macro covers at that line.

.. list-table:: Free horizontal tracks at a column boundary and over a bank
   :header-rows: 1

   * - Layer
     - Band
     - Macro row, over a bank
   * - M2
     - 1,332 (222 under rails)
     - 6
   * - M4
     - 1,249
     - 5
   * - M6
     - 773 (163 under straps)
     - 1,077 (240 under straps)
   * - Total
     - 3,354
     - 1,088

.. list-table:: Nets crossing boundary 1 (between columns 0 and 1)
   :header-rows: 1

   * - Group
     - T12 band
     - T12 macro row
     - T13 band
     - T13 macro row
   * - Write broadcasts (data, row, request)
     - 984
     - 154
     - 1,100
     - 1
   * - Read requests
     - 46
     - 0
     - 45
     - 0
   * - Read returns
     - 863
     - 221
     - 527
     - 521
   * - Entry wiring
     - 20
     - 10
     - 18
     - 8
   * - Clock
     - 6
     - 1
     - 6
     - 1
   * - Other (register bus, scan, reset)
     - 162
     - 22
     - 162
     - 9
   * - Total
     - 2,081
     - 408
     - 1,858
     - 540

Boundaries 2 and 3 read alike (T12: 2,025 and 2,034 nets in the band; T13:
1,811 and 1,760). Over the banks, M6 carried 52 to 470 nets in T12, against
its 1,077 free tracks. About 5,100 of the 6,951 lay in the band and the
lower macro row next to boundaries 1 and 3 (beside the west bank of pair 1
and the east bank of pair 2), and the nets named there were mostly return
chain bits (``pair_return_data``) and their repair buffers:

.. code-block:: text

   region \ x (um)   100   140   160   180   220   240   360   380
   macro row          20   207  1823   146   163    55   250    27
   band               17   187  1570   204   303   261   398   315
   partitions          0   161   367   152    14     5     4     7

.. image:: bitonto_rrb_overflow_t12.png

The picture maps run T12's overflow in 2 um tiles, yellow to red at 40 a
tile, over the partitions (dark) and the banks (light). The read return
was built in the band as the plan intends, but the plan's count of tracks
includes M6 over the macro row, which the return never reached: its stage
cells sat in the band, so every chain bit ran along the band beside the
broadcasts and the entries.

Fix
---

``flow/pair_channels.tcl`` now places part of each pair's return stage
(``u_pairK/u_return``) in the pair's channel, beside the read data
registers, at the mean height of the registers that feed each cell. Those
chain bits pass from channel to channel over the banks on M6. The cells of
the other bits stay in the band. A cell's bit is read from the index of the
return or read data net on its pins. The select buffers, which carry no
bit, go to the channel with the read data registers. Run T13 moved the odd
bits (512 chain bits a boundary over the banks), and run T14 three bits in
four (768).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T12
     - T13 (odd bits over the banks)
     - T14 (three in four)
   * - Global route overflow, total
     - 6,951
     - 329
     - 175
   * - M2 / M4 / M6
     - 1,790 / 2,939 / 1,935
     - 87 / 125 / 102
     - 28 / 67 / 74
   * - Overflow markers
     - 4,314
     - 271
     - 146
   * - Global route run time
     - 13 min 45 s
     - 4 min 47 s
     - 3 min 33 s
   * - Setup at SS before repair, worst / total, at global route
     - -1,414.7 / -91,065 ps
     - -789.5 / -78,756 ps
     - -955.2 / -72,503 ps
   * - Hold at global route
     - -57.2 ps
     - +4.2 ps
     - +9.4 ps
   * - Placement stage, setup after repair, worst / total
     - -201.8 / -788 ps
     - -201.9 / -38,855 ps
     - -201.9 / -47,069 ps
   * - Hold buffers after the tree, func / shift
     - 17,047 / 1,682
     - 16,602 / 1,104
     - 16,596 / 1,388

Run T13 leaves its overflow at the feet of pair 1's channel, in the band
under the west bank (x = 160 to 180 um) and on both sides of the channel
(x = 220 to 240 um). The nets named there are write broadcasts (939),
return bits (608), entry wiring of ``u_pair1`` (590) and the register bus
and others (347):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2302097        864941           37.57%             3 /  0 / 87
   M4             2201124        887178           40.31%             3 /  0 / 125
   M6             1871542        879692           47.00%             2 /  0 / 102
   Total         13155781       4392564           33.39%             9 /  4 / 329

A global route of T13's clock-tree database with 30 extra congestion
iterations instead of the flow's 3 was stopped at its 26th iteration after
50 minutes, so whether more iterations alone clear the 329 was not learnt.

Run T14 therefore takes three bits in four over the banks. At boundary 1
the band then carries 1,729 nets (377 of them return bits) and the macro
row 688 (660 return bits), and M6 over the banks 656 to 673 nets on its
1,077 free tracks. The overflow falls to 175, in small spots at the edges
of the pair channels and at the foot of pair 1's west bank, with 88 of it
in the macro row and 81 in the band:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2302090        786277           34.15%             2 /  0 / 28
   M4             2201124        883824           40.15%             3 /  0 / 67
   M6             1871542        972428           51.96%             2 /  0 / 74
   Total         13155774       4321318           32.85%             7 /  4 / 175

.. image:: bitonto_rrb_overflow_t14.png

The goal of zero overflow is not reached. Moving every bit would put 1,024
chain bits on M6 over the banks against 1,077 free tracks, so the rest
has to come off the band's broadcasts (1,081 to 1,103 nets a boundary,
now the largest group) or out of the channel edges where the chains meet
the macro pins' M4 access.

Timing at global route
----------------------

The worst setup path of T13 and T14 is the one of T11, the lockup latch
that drives a column register's scan input across the die (-789.5 and
-955.2 ps). The read returns into the column registers and the ingress
into the partitions make up most of the rest:

.. list-table::
   :header-rows: 1

   * - Endpoints at global route, SS
     - T13
     - T14
   * - Failing endpoints
     - 1,470
     - 1,258
   * - Read returns into the column registers, TNS / worst
     - -38.8 ns / -193.1 ps
     - -42.2 ns / -236.6 ps
   * - Ingress into the partitions, TNS / worst
     - -33.6 ns / -145.5 ps
     - -25.3 ns / -137.9 ps
   * - Register bus into ports 2 and 3, TNS
     - -1.8 ns
     - -0.7 ns

The worst return path of T13 runs from pair 0 to column 3 through the
stages of pairs 1 to 3, whose AO221x1 cells each drive about 130 um over
the banks, where no buffer can stand:

.. code-block:: text

   Fanout   Cap   Slew  Delay    Time   Description
        1  24.8  113.0   50.8   993.5 ^ u_pair0/u_return/_1598_/Y (BUFx3_ASAP7_75t_L)
        1  13.4  174.8  154.2  1147.7 ^ u_pair1/u_return/_0815_/Y (AO221x1_ASAP7_75t_L)
        1  28.2  241.3  150.0  1297.8 ^ u_pair2/u_return/_0813_/Y (AO221x2_ASAP7_75t_R)
        1  18.7  247.7  200.7  1498.4 ^ u_pair3/u_return/_1352_/Y (AO221x1_ASAP7_75t_L)
              266.5   38.1  1536.5 ^ u_pool_bus/u_column3/pr_rdata[36]_reg/D (SDFHx1_ASAP7_75t_L)
                            -193.1   slack (VIOLATED)

The flow's setup repair at global route, which would size these stages,
was not run, since the runs stop after global route.

Run T15: a strip beside the pin edges
-------------------------------------

In T14's placed database, 1,771 wire repair buffers of the return chains
stand in the macro row. Repair puts them over the banks, and legalization
moves 467 of them into a column just outside a bank's halo on its pin
edge (167 at x = 318.3 um, 129 at x = 234.0 um). 123 of T14's 169
reported overflow lay within 6 um of such a column. Run T15 blocked
placement in a 4 um strip beside each bank's pin edge over the macro row
(around the tap cells, since a blockage over a tap cell failed the first
try at the placement check), so that the columns formed 4 um further in.
They did (154 buffers at x = 322.2 um, 128 at x = 230.1 um), but the
overflow did not fall.

Run T15 also took the clock-tree stage as it now stands (repair in a
session of its own, SLVT clock gates, scan input buffers), which T14 did
not have. To separate the two, the unrepaired trees of T14 and T15 were
also routed globally on 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - T15
   * - Overflow, unrepaired tree (M2 / M4 / M6, total)
     - 52 / 90 / 70, 218
     - 61 / 81 / 72, 221
   * - Overflow, whole stage (M2 / M4 / M6, total)
     - 28 / 67 / 74, 175
     - 96 / 160 / 129, 398
   * - Overflow markers, whole stage
     - 146
     - 326
   * - Placement stage, setup after repair, worst / total
     - -201.9 / -47,069 ps
     - -201.9 / -41,182 ps
   * - Setup at global route before repair, worst / total
     - -955.2 / -72,503 ps
     - -438.1 / -447,382 ps
   * - Hold at global route
     - +9.4 ps
     - -76.9 ps
   * - Hold buffers after the tree, func / shift
     - 16,596 / 1,388
     - 19,031 / 5,475

The strip gains nothing on the same tree (221 against 218), so it was not
kept and ``flow/pair_channels.tcl`` is as in T14. The rise to 398 comes
with the present clock-tree stage, which found 6,528 hold endpoints
against T14's 3,887 and inserted 2,435 more functional and 4,087 more
shift hold buffers. That stage, not the return placement, now has to be
looked at before the next overflow experiment. The congestion report of
T15 was not mapped or sorted by net group.

What was not done
-----------------

No detailed route, sign-off or flat timing was run on T13, T14 or T15, and the
timing repair at global route was not run. The IR drop of the top's grid
is unchanged, as the grid is. The counts of crossing nets come from a
reading of the route guides that is not part of the flow. The overflow
pictures are drawn by ``scripts/overflow_map.tcl`` from each run's
congestion report.
