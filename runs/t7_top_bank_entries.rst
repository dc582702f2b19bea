T7 to T10: the banks' write entries in the band
===============================================

Each bank holds two write entries per port (2,048 flops of line data) and
the write mux that selects one of them for the macro. Up to run T6 these
cells were placed in the pair's channel with the rest of the pair, so that
every bit of the four write broadcasts (1,024 nets) climbed all four
channels. Runs T7 to T10 place the entries and the write mux in the band
below the pair, beside the column registers, so that the broadcasts stay in
the band and only each bank's own write data, address and read data climb
the channel. All four runs were built on the partition's clock-tree views
of run P9, from the RTL and floorplan of run T6, with
``make global-route-bitonto_rrb``. Only run T10 reached global route.

Why the total negative setup of run T6 grew
-------------------------------------------

The database of run T5 was replaced by run T6 in its build folder, so only
run T6 can be read again. On its global route, with global-route
parasitics, 6,770 of the 8,546 failing endpoints lie in the bank entries
and start at the column registers, and 6,567 of them (-824,180 of
-986,292 ps) pass through a channel foot buffer:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - TNS (ps)
     - Worst (ps)
   * - ``u_pool_bus/u_column3``
     - ``u_pair0/u_bank1``
     - 557
     - -143,708
     - -560.1
   * - ``u_pool_bus/u_column3``
     - ``u_pair0/u_bank0``
     - 557
     - -142,876
     - -558.6
   * - ``u_pool_bus/u_column3``
     - ``u_pair1/u_bank1``
     - 555
     - -87,383
     - -417.4
   * - ``u_pool_bus/u_column0``
     - ``u_pair3/u_bank1``
     - 557
     - -74,489
     - -280.2
   * - ``u_pair2/u_bank1``
     - ``u_pool_bus/u_column0``
     - 190
     - -22,520
     - -215.8

The worst path carries a broadcast bit from column 3 along the band to a
foot buffer of pair 0, which drives its entries up the channel:

.. code-block:: text

   Fanout   Cap   Slew  Delay    Time   Description
        2   3.5   55.7   81.7  1238.6 ^ u_pool_bus/u_column3/write_data[193]_reg/QN (SDFHx1_ASAP7_75t_L)
        2  45.0   27.7  164.9  1484.3 v wire6744/Y (BUFx16f_ASAP7_75t_R)
        2  34.9   38.8  276.3  1760.6 v wire6743/Y (BUFx16f_ASAP7_75t_R)
        1  25.8   34.0  212.2  1972.8 v wire6742/Y (BUFx16f_ASAP7_75t_R)
        4  20.9   82.8  183.4  2156.2 v foot0_1018/Y (BUFx4_ASAP7_75t_R)
              101.5   21.4  2177.6 v u_pair0/u_bank1/entry_data_q[1729]_reg/D (SDFHx1_ASAP7_75t_L)
                            -560.1   slack (VIOLATED)

The foot buffers were added after the placement stage had buffered the
broadcasts, so each one put a BUFx4 stage and its channel's whole tree
behind a band wire that had been sized for fewer loads. The endpoints of
the other groups (ingress into the partitions, the read return into the
column registers, ``scan_out``) add less than 150 ns together.

Write entries in the band
-------------------------

``flow/pair_channels.tcl`` now spreads each bank's cells over its own half
of the band below the pair, and the rest of the pair with the column's
read return stage and registers over the whole band. The foot buffers of
run T6 are gone, since no broadcast reaches into a channel any more.

Run T7 moved every cell of the banks into the band, the read data
registers included. Its clock-tree stage stopped in hold repair at the
buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 5981 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 32858 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

On its tree before repair the largest hold groups at FF start at the read
data registers (``out_data_q``) and end in the column registers (for
example 234 endpoints from ``u_pair0/u_bank0`` into ``u_pool_bus/u_column0``,
down to -152.2 ps), because the read return lost its path down the
channel, and the macro clocks hung on tree leaves 116 to 159 um away. The
read data registers and their clock gate therefore stay beside their
macro in the channel (257 cells a bank). Run T8 also repaired the whole
design at global placement, to reach the test_mode net below, and its
placement-stage setup repair then ran for over 25 minutes without
finishing, so it was stopped. Run T9 repaired only that net, and its setup
repair again ran for over 15 minutes and was stopped. In both, the
registers' output inverters had gone to the band, so that each register
drove the channel's height itself. Run T10 keeps those inverters with
their registers (513 cells a bank), and its placement-stage setup repair
finishes in minutes at -237.8 ps (``scan_out[18]``).

Run T10 at global route
-----------------------

The placement stage reads -231.7 ps at 62% of the core, and the clock-tree
stage ends with 22,292 hold buffers. Global route then overflows by 9,768:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2296333        866662           37.74%             8 /  0 / 3019
   M4             2196974        947753           43.14%             5 /  1 / 3576
   M6             1867374        837137           44.83%             6 /  0 / 2803
   Total         13116971       4642321           35.39%            21 / 12 / 9768

The channels are clear now, and the whole overflow lies in the band. Summed
over 60 x 30 um tiles (y is the tile's lower edge):

.. code-block:: text

   y (um) \ x (um)    0    60   120   180   240   300   360   420   480
   210                0     0     0     0     0     0     0     0     0
   180                0     2  1102   351   172    52   710     0     0
   150                0    84  1157   627   218   258   800    22     1
   120                0    38  1229   245   290   160   600    11    13
    90                0    10   756   183   179   114   281     3    33

It is worst where the band passes from column 0 to column 1 and from
column 2 to column 3 (x = 120 to 180 and 360 to 420 um). Most nets named in
the report are the read return chains (``pair_return_data``), then repair
buffers on the broadcasts, and the entries of ``u_pair1/u_bank0`` and
``u_pair2/u_bank1``. Every column boundary is crossed by 1,024 return bits
and 1,024 broadcast bits, all on M2, M4 and M6 inside the band's 56 um, and
the entries' own wiring now shares those layers. The placement density
picture of run T10 (``layout.png`` in its build folder, not committed)
shows the band as the densest area of the die and the channels nearly
empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T10
   * - Global route overflow, total
     - 802
     - 9,768
   * - M2, M4, M6
     - 310, 313, 143
     - 3,019, 3,576, 2,803
   * - Worst setup at global route (ps)
     - -1,152.6
     - -1,163.6
   * - Total negative setup at global route (ps)
     - -986,292
     - -383,726
   * - Worst hold at global route, SS (ps)
     - -38.1
     - -90.3
   * - Setup after the tree's repair, endpoints and TNS (ps)
     - 4,445, -234,100
     - 1,634, -44,567
   * - Channel foot buffers
     - 4,376
     - 0
   * - Placement repair buffers (repair_design)
     - 7,377
     - 10,213
   * - Tree-stage repair buffers (repair_design, setup)
     - 1,853, 32
     - 3,540, 149
   * - Hold buffers (functional, shift)
     - 24,444, 100
     - 22,292, 83
   * - Buffers on test_mode
     - 0
     - 19

On global-route parasitics the worst setup of run T10 is again on the
receive chains' ``scan_out`` ports (-1,163.6 ps at ``scan_out[4]``). Of its
4,420 failing endpoints, 2,902 (-254,447 ps) start at the column registers
and end in the bank entries, down from 6,770 (-844,870 ps) in run T6. The
worst of them still crosses the band from column 3 to pair 0, now without a
foot buffer:

.. code-block:: text

   Fanout   Cap   Slew  Delay    Time   Description
        2  10.0  133.4  116.8  1288.1 ^ u_pool_bus/u_column3/write_data[174]_reg/QN (SDFHx1_ASAP7_75t_L)
        5  34.2   26.3  133.3  1527.7 v wire8949/Y (BUFx16f_ASAP7_75t_R)
        5  31.4   29.1  173.6  1701.3 v wire8948/Y (BUFx16f_ASAP7_75t_R)
        4  31.4   34.1  152.5  1853.8 v wire8947/Y (BUFx16f_ASAP7_75t_R)
              135.0   43.1  1896.9 v u_pair0/u_bank0/entry_data_q[1966]_reg/D (SDFHx1_ASAP7_75t_L)
                             -292.0   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - TNS (ps)
     - Worst (ps)
   * - ``u_pool_bus/u_column3``
     - ``u_pair0/u_bank0``
     - 549
     - -78,096
     - -292.0
   * - ``u_pool_bus/u_column3``
     - ``u_pair0/u_bank1``
     - 550
     - -73,618
     - -280.8
   * - ``u_pool_bus/u_column2``
     - ``u_pair0/u_bank0``
     - 313
     - -27,072
     - -226.1
   * - ``ing0_data``
     - ``u_port0``
     - 256
     - -27,896
     - -224.5
   * - ``u_pair2/u_bank0``
     - ``u_pool_bus/u_column0``
     - 167
     - -15,347
     - -218.9

What was not done
-----------------

The goal of zero overflow was not reached. The change moves the overflow
from the channel feet into the band, so the band's horizontal capacity for
the return chains, the broadcasts and the entries together is what must be
worked on next. No detailed route, sign-off or flat
timing was run on T7 to T10. The floorplan still sizes the pair channel
for the pair's cells at half density, which no longer sit there.

Test mode net
-------------

Sign-off of run T4 gave its worst slew, 5.742 ns at SS, on
``u_pair3/_6_/B``. That pin is the ``test_mode`` input of the OR gate that
makes each pair gate's test enable. The net is not dont_touch and not a
clock net, and the gate enable itself (``enable_q``) is fine. Both modes'
constraints hold ``test_mode`` by case analysis (0 in functional mode, 1 in
shift mode), and repair skips a net whose value is constant, so its 22
pins across the die (the clock-root muxes, the cfg_clk gate, the four pair
gates and the partitions) were never buffered. Run T6's foot-buffer script,
which left out only clock nets, even gave it a buffer at each channel foot
(``foot0_37`` to ``foot3_37``, up to 6.5 ns at their inputs). Repair on
run T6's clock-tree database shows it:

.. code-block:: text

   As built: test_mode net test_mode has 22 pins
   After repair_design, test pins held by case analysis: test_mode net test_mode has 22 pins
   After repair_design, case analysis lifted: test_mode net test_mode has 2 pins
   After repair_design, case analysis lifted: 107845 instances, 5 slew violators

The global placement script now lifts the case analysis on ``test_mode``
and repairs that net alone, with the other nets held dont_touch for the
repair (19 buffers in run T10). After the clock-tree stage of run T10, 7
pins are over the 320 ps limit, the worst at 524.3 ps on the cfg_clk reset
synchronizer, against 37 pins up to 6,519.1 ps in run T6's report of the
same stage. The net is only buffered in the flow; the sign-off slew check
was not run on T10.
