T17 and T18: the top's gates back on their taps, and global route without overflow
==================================================================================

Runs T17 and T18 build the top on the routed partition of run P20. Its views
were written from P20's final database, one corner a session, and its LEF
equals the clock-tree LEF of run P15 in size, pins and obstructions, so
both runs start from the synthesis, floorplan, power grid and scan
databases of run T14. T17 reruns global placement, placement, stitching,
the clock tree stage and global route on the flow of this branch at its
first commit after the merge of run T16's stitching and constraints. T18
starts from T17's placed database with the chain order and shift
constraints of the next commit. The stages were started by hand with the
commands that ``make`` runs, on 4 threads each.

Hold buffers after the tree
---------------------------

Run T15 had taken the clock-tree stage as it now stands and needed
19,031 functional and 5,475 shift hold buffers. Its unrepaired tree was
read again at FF with ``scan_en`` free, as the repair sees it: 6,516
endpoints missed hold there, against 3,821 on T14's tree, by up to
281.1 ps against 115.6 ps, and the bank registers' clocks arrived at 460
to 600 ps against 360 to 470 ps. The partitions' clock pins still hung on
the trunk's taps, but the four pair gates did not:

.. code-block:: text

   T14  u_pair0/u_gate.u_icg CLK on clock_tap0_clk driven by clock_tap0 (BUFx24_ASAP7_75t_SL)
   T15  u_pair0/u_gate.u_icg CLK on clock_group_clock_local0_clk driven by clock_group_clock_local0 (BUFx12f_ASAP7_75t_SL)
   T15  u_clock_root/u_cfg_gate.u_icg CLK on clock_level_558_clk driven by clock_level_558 (BUFx12f_ASAP7_75t_SL)

The clock-tree stage moves registers that the tree builder leaves on a
net of buffers to the nearest of those buffers, a step made for the
partition. It takes every sequential cell with a ``CLK`` pin, and an ICG
counts as one. At the top the tap nets drive the local tree buffer, so the
step moved each pair gate behind it, and then behind the local group
buffer. The levelling that follows then found the pair gates below a
region net and delayed them as groups of their own. Its target is the
pair gates' mean output plus the tree target, so it moved after every
round:

.. code-block:: text

   T15  Level round 1: target 661.1 ps, groups 61 from 351.9 to 664.9 ps, 474 delay buffers added
   T15  Level round 2: target 704.0 ps, groups 61 from 647.5 to 721.1 ps, 74 delay buffers added
   T15  Level round 3: target 721.9 ps, groups 61 from 695.2 to 735.3 ps, 27 delay buffers added
   T17  Level round 1: target 543.1 ps, groups 111 from 355.6 to 476.0 ps, 842 delay buffers added
   T17  Level round 3: target 543.1 ps, groups 111 from 536.2 to 583.2 ps, 0 delay buffers added

The bank pairs' registers thus came about 100 ps after the partitions'
and the column registers, which the hold repair paid for on every path
between them. ``flow/cts.tcl`` now leaves the top's clock gates where the
trunk and the levelling put them. The partition's part of the step is
unchanged. In T17 no register or gate was moved off a branch net, and the
functional hold buffers fell to 17,288 and the shift ones to 3.

The 17,288 are still many. On T14's tree 1,063 of the 3,821 hold endpoints
at FF are pins of the bank macros, whose view asks for about 50 ps of
hold, and most of the rest are scan inputs and data pins inside the pairs
between register groups that the levelling delays by different amounts.
That spread was not reduced here. The shift count falls with P20's views,
which the tree stage of T14 did not have, and was not traced further.

Global route overflow
---------------------

With three congestion passes, as in T14, T17 overflowed by 281 (M2 32,
M3 3, M4 105, M5 7, M6 134, 254 markers), more than T14's 175. The tree
stage's repair buffered 1,421 nets with 5,332 buffers, against 510 nets
and 3,449 buffers in T14, because the 320 ps slew limit of run T16 now
holds on every pin, the partitions' included. The markers lie where T14's
did, a unit or two in each, in the band under the banks next to the pair
channels and over the banks at their pin edges, where only M6 runs
horizontally (7 or 8 tracks a tile).

Overflow of that kind is what the router's own congestion passes remove.
T17's tree was routed again with 20 passes, and the overflow reached 0.
``flow/bitonto_rrb.tcl`` now gives the top 20 passes.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2302078        872934           37.92%             0 /  0 /  0
   M4             2201124        910161           41.35%             0 /  0 /  0
   M6             1871542        869750           46.47%             0 /  0 /  0
   Total         13155762       4525666           34.40%             0 /  0 /  0

The global route database without overflow is
``/var/cache/bitonto-topgr/g17/bitonto_rrb/10_global_route.odb`` (T17's
tree, 20 passes), which reached 0 in its 16th pass. T18's tree, with the
new chain order, kept one unit of overflow on M2 after all 20 passes, in
the band at x = 108.3 um beside pair 0's channel, so the number of passes
is a bare margin. No detailed route was started. The detours cost timing: the worst setup at global route fell
from -264.1 to -504.4 ps and the total from -53.6 to -118.1 ns, almost all
in the read return.

Shift constraints and the chain order
-------------------------------------

T18 takes the two changes of the next commit. In ``shift`` each
partition's receive chain ends on a latch that opens on the falling edge,
and its scan output is now timed from that edge, as T16 did in ``func``.
Shift setup after its hold repair went from -276.9 ps (T17) to +3,807.4 ps
(T18), with 63 shift hold buffers. The top's chain order now starts at
the end nearer ``scan_in[0]``, 73.2 um from the pin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - T15
     - T17, 3 passes
     - T17, 20 passes
     - T18, 20 passes
   * - Global route overflow (M2 / M4 / M6), markers
     - 175 (28 / 67 / 74), 146
     - 398 (96 / 160 / 129), 326
     - 281 (32 / 105 / 134), 254
     - 0, 0
     - 1 (M2 1), 1
   * - Setup at SS before repair, worst / total, at global route
     - -955.2 / -72,503 ps
     - -438.1 / -447,382 ps
     - -264.1 / -53,639 ps
     - -504.4 / -118,128 ps
     - -640.0 / -159,313 ps
   * - Hold at global route, worst of SS and FF
     - +9.4 ps
     - -76.9 ps
     - +6.1 ps
     - -34.1 ps
     - +7.6 ps
   * - Hold buffers after the tree, func / shift
     - 16,596 / 1,388
     - 19,031 / 5,475
     - 17,288 / 3
     - 17,288 / 3
     - 17,289 / 63
   * - Shift setup after its hold repair
     - -222.1 ps
     - -302.6 ps
     - -276.9 ps
     - -276.9 ps
     - +3,807.4 ps
   * - Global route stage time
     - 3 min 33 s
     -
     - 5 min
     - 29 min
     - 43 min

Setup classes at global route
-----------------------------

The classes below are read on T17's global route with 20 passes, at SS,
from each class's worst path. The clock columns give the launch and
capture clock network delays.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Launch / capture clock
     - Cause
   * - Read return, bank output register to column register
     - 920
     - -504.4 ps
     - 572.8 / 503.9 ps
     - the AND-OR chain through three pairs in one cycle, and the pairs' registers 70 ps after the columns'
   * - Scan inputs in ``func`` (``scan_in[3]``, ``scan_in[1]``)
     - 3
     - -308.5 ps
     - 592.6 / 516.5 ps
     - chains that start mid-order, far from the west pins
   * - ``cfg_sync`` into the divider
     - 2
     - -178.0 ps
     - 592.6 / 504.9 ps
     - not traced
   * - Ingress into the partitions
     - 30
     - -165.9 ps
     - 592.6 / 222.4 ps
     - wire over the banks, where no buffer stands
   * - Write broadcast into the far pairs' entries
     - 60
     - -158.0 ps
     - 595.8 / 525.9 ps
     - detours of the 20 passes (95 to 107 ps of wire)
   * - ``egr_ready`` into the partitions
     - 4
     - -79.5 ps
     - 592.6 / 215.6 ps
     - hold buffers for the partition view's hold at FF
   * - AXI4-Lite read data from the core reset
     - 26
     - -22.9 ps (cfg_clk)
     - 584.5 / 415.5 ps
     - synthesis merged the per-consumer reset registers into ``axi_core_rst_n_reg``

On T18's global route the same classes lead, with the read return at
-640.0 ps (pair 3 into column 0). The new chain order did not close the
scan input class: ``scan_in[0]`` meets its budget in both runs, while
``scan_in[3]`` (-300.3 ps) and ``scan_in[1]`` (-265.1 ps) still start far
from the west pins, since only the first chain starts at an end of the
order. T18 also shows port 0's receive chain output ``scan_out[4]`` at
-570.0 ps in ``func``, with 1,410.5 ps of cell delay on the way to the
west pins, which T17 does not. Its cause was not traced.

The lockup latch and register bus classes of run T12 stay closed, as in
T16. The clock root's per-consumer reset registers
(``port_rst_n_q``, ``pair_rst_n_q``, ``pool_rst_n_q``, ``csr_rst_n_q`` and
``axi_core_rst_n_q``) all load the same value, and synthesis kept one of
them, which drives every reset of the top from the die centre. Keeping
them apart in synthesis would let each stand at its consumer, but it
needs a new synthesis and floorplan of the top and was not run.

The read return is the class that remains. The worst path runs from pair
0's output register through the return stages of pairs 1 to 3 to column
3, about 400 um in one cycle, and the 20 congestion passes lengthened it.
An added register stage in the return at the middle of the pool, which is
an RTL change, would split the chain in two. The flow's repair on
global-route parasitics, which would size the stages, was not run.

What was not done
-----------------

No repair on global-route parasitics, detailed route, sign-off check or
flat timing was run on T17 or T18. The egress ready class needs the
partition's minimum input delay on ``egr_ready`` to cover the view's hold,
which changes the partition and was not run. The hold buffer count was not
brought below T14's. The overflow picture was not drawn again, because
the runs without overflow leave nothing to map.
