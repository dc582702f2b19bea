T21: the read return's hops and the top's register offset
==========================================================

Run T21 takes the read return, the worst class of run T19, apart on T19's
repaired global route (``10_global_route.odb``) and tries each fix as a
script on a copy of it: the change, legalization, an incremental global
route, and timing read again with ``estimate_parasitics -global_routing``
at SS with 5% derates. Those sessions load the slow corner only, on one
thread. The fix that worked went into the top's clock-tree stage, and the
tree stage and global route were then run again by hand on T19's
scan-stitched database with the commands that ``make`` runs.

Cause
-----

T19's worst path starts at a bank's port select register and crosses
three pairs to column 2:

.. code-block:: text

   604.0 v u_pair0/u_bank0/out_port[2]_reg/QN (SDFHx1_ASAP7_75t_SL)
   669.3 ^ u_pair0/u_return/wire10445/Y (BUFx12f_ASAP7_75t_SL)       fanout  5
   757.8 ^ u_pair0/u_return/_1772_/Y (BUFx2_ASAP7_75t_L)       18.1 fF, 121.2 ps slew
   889.9 ^ u_pair0/u_return/_1936_/Y (BUFx2_ASAP7_75t_R)       21.5 fF, 177.4 ps slew
   972.7 ^ u_pair0/u_return/_1951_/Y (AO32x1_ASAP7_75t_L)
  1019.0 ^ u_pair0/u_return/_1952_/Y (BUFx3_ASAP7_75t_L)       52.6 fF, 199.8 ps slew
  1274.5 ^ u_pair1/u_return/_1002_/C (AO221x2_ASAP7_75t_R)     766.0 ps slew at the pin
  1479.4 ^ u_pair1/u_return/_1002_/Y (AO221x2_ASAP7_75t_R)
  1755.5 ^ u_pool_bus/u_column2/pr_rdata[140]_reg/D             slack -429.7

Most of the loss is in the hop from pair 0 to pair 1: 255.5 ps of wire and
204.9 ps in the AO221 behind it. The hop spans 125 um, but its global
route holds 470 um of guides (131.9 um on M2, 94.2 on M3, 60.5 on M4,
101.9 on M5, 31.7 on M6 and 48.5 on M7). It changes layer every one or two
0.57 um cells and drops 24 um into the band and back. Of the 6,307 return
nets that span 40 um or more, 765 have guides over twice their span. The
channel bits add a second fault. The repair's long-wire buffers for a hop
over the banks are placed on the straight line, where there are no rows,
and legalization pushes them into the band, so the hop dips into it
(``u_pair2/u_return/wire37253`` stands at (394.3, 162.0) um, below the
banks, and its input net from the channel at (466.0, 200.3) um takes
196 ps).

The select tree costs 323 ps from the register to the AND-OR stage. Its
BUFx2 groups follow the bit order, not the layout, so ``_1936_`` drives
ten stages spread over 32 x 67 um, some in the channel and some in the
band, while the register stands in the band below its bank.

Fix
---

The clock-tree stage (``flow/cts_bitonto_rrb.tcl``) now rebuilds every
hop after the tree. A hop is a return stage whose sum goes to another
pair or to a column register. Its old buffers come off, and one
``return_hop_buffer`` (BUFx12f, LVT) placed beside the stage drives the
whole hop, so the only cells between two pairs stand in the channels or
the band. The hop nets are then marked as clock nets, which global route
keeps on M4 to M7 (``min_clock_layer``). On T19 that was 4,112 hops and
5,696 old buffers. Only 137 of the hop nets kept more than 30 um on M2.

Rebuilding the select trees by location did not help and is not in the
flow. A tree of BUFx4f leaves (ten stages each) under BUFx12f levels lost
122 ps on the first wire, from the register in the band up to the
channel, and left the worst path 23 ps worse than the repaired tree of
T19.

.. list-table:: Experiments on T19's global route, SS, before the route stage's repair unless noted
   :header-rows: 1

   * - Change
     - Read return worst
     - Failing return endpoints
     - Total setup slack
   * - T19 as saved
     - -429.7 ps
     - 900
     - -102.0 ns
   * - Band hop drivers to BUFx12f (1,058 nets)
     - -384.3 ps
     - 758
     - -83.6 ns
   * - The same, those nets as clock nets
     - -384.3 ps
     - 748
     - -81.6 ns
   * - The same, ``-critical_nets_percentage 5 -resistance_aware``
     - -384.3 ps
     - 720
     - -77.0 ns
   * - Select trees rebuilt by location (22 of 38 nets)
     - -406.5 ps
     - 872
     - -99.8 ns
   * - Hops rebuilt
     - -168.6 ps
     - 77
     - -16.8 ns
   * - Hops rebuilt, as clock nets
     - -95.7 ps
     - 37
     - -15.3 ns
   * - Hops rebuilt, as clock nets, select trees rebuilt (38 nets)
     - -118.9 ps
     - 53
     - -16.1 ns
   * - Hops rebuilt, then the route stage's setup repair
     - -86.7 ps
     - 15
     - -0.98 ns
   * - Hops rebuilt, as clock nets, then the route stage's setup repair
     - -20.1 ps
     - 4
     - -0.60 ns

The route stage's repair was run as ``flow/route.tcl`` runs it
(``repair_design`` with its margins, then ``repair_timing -setup
-setup_margin 15``, legalization and an incremental global route), but
without the hold repair and at SS alone. After it, the worst return path
with the hops as clock nets spends 229 ps from the register to its
AND-OR stage and 75 to 141 ps on each hop, and the worst slack of the
whole design, outside the return, is -175.8 ps. Its incremental global
route ended with congestion (GRT-0115, allowed in the experiment), which
``flow/route.tcl`` does not allow there. Without the clock marking it
ended clean.

The experiments create the new buffers with odb. ``insert_buffer`` with
``-load_pins`` stopped the session with signal 8 on this database, and
``remove_buffers`` takes the instance names as separate arguments.

Register offset
---------------

The top levels its register groups to the pair gates' mean output plus
``tree_target``. On T19's global route, with the mean of late and early
arrivals that the port budgets count from, the top's registers stood at
541.8 ps and the partitions' at about 467.7 ps, so the top trailed by
about 74 ps, not 180. The 180 ps of run T19 compared a late launch at the
reference register (568.0 ps) with an early capture at the partition pin.

.. list-table:: Late arrivals at SS on T19's global route
   :header-rows: 1

   * - Point
     - Arrival
   * - Pair gate outputs
     - 281.7 to 288.8 ps (mean 284.6)
   * - Partition clock pins
     - 232.1 to 237.9 ps (mean 234.7)
   * - Partition registers behind the pin (its tree database, placement parasitics)
     - 267.0 ps mean, 229.2 to 293.3 ps
   * - Top registers
     - 581.2 ps mean

The partition's budgets split the period between the levels on the
assumption of one mean. The top's groups come out 36.6 ps later at global
route than the levelling sees on the tree, so a target of 501.7 - 284.6 -
36.6 = 180 ps puts the two late means together. Shifting the top's
registers 80 ps earlier on T19's setup slacks would move these paths:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints within reach
     - Failing on T19
     - Failing after the shift
   * - Die inputs to partition inputs (ingress, ``egr_ready``)
     - 294
     - 287 (worst -221.0 ps)
     - 17 (worst -141.0 ps)
   * - Top registers to partition inputs
     - 1
     - 1 (-27.7 ps)
     - 0
   * - Partition outputs to top registers (pair enables, register file)
     - 36
     - 4 (-78.5 ps)
     - 36 (-158.5 ps)
   * - Partition outputs to die outputs (``ing_ready``, ``scan_out``)
     - 31
     - 6 (-171.1 ps)
     - 29 (-251.1 ps)

The rerun below took ``tree_target`` at 180 ps, and hold undid the gain.
The input budgets count from the top's mean, which moved 71 ps earlier,
so hold at FF at the partition pins tightened by as much against the
partition's minimum input delays (30 ps on ``ing_*``, 0 on
``egr_ready``). The tree stage padded every such pin: seven hold buffers
on an ingress pin and nine on ``egr_ready``, against three and four in
T19. Ingress then read worse than in T19, so ``tree_target`` is back at
260 ps. The offset can only come down together with lower minimum input
delays in the partition's constraints.

Rerun of the tree and global route
----------------------------------

The tree stage and the route stage up to its global route were run by
hand on T19's scan-stitched database and partition views, on commit
``214be4b`` (hop rebuild and ``tree_target`` of 180 ps) with the flow of
the main branch, on one thread each. The main branch also gives repair a
fanout limit of 24 since T19, and the route stage now loads both corners,
so its hold figure covers FF as well.

.. code-block:: text

   Level round 1: target 447.7 ps, groups 111 from 340.2 to 470.9 ps, 218 delay buffers added
   Level round 3: target 447.7 ps, groups 111 from 440.2 to 492.0 ps, 0 delay buffers added
   Read return hops rebuilt: 4112, their 3841 old buffers taken off
   Global route overflow markers: 4
   Before repair on global-route parasitics
   worst slack max -363.22
   worst slack min -21.46
   tns max -69148.88

.. list-table:: Global route before repair, SS, ``func``, worst slack (failing endpoints)
   :header-rows: 1

   * - Class
     - T19
     - T21
   * - Read return
     - -557.0 ps (883)
     - -331.3 ps (381)
   * - ``scan_out[4]`` in ``func``
     - -509.6 ps (7)
     - -363.2 ps (4)
   * - Scan inputs
     - -406.2 ps (3)
     - -276.8 ps (2)
   * - Write broadcast
     - -296.3 ps (220)
     - -106.3 ps (36)
   * - Ingress
     - -202.8 ps (287)
     - -240.2 ps (706)
   * - Core reset and clock root
     - -160.9 ps (59)
     - -42.5 ps (36)
   * - ``egr_ready``
     - -150.2 ps (4)
     - -223.0 ps (4)
   * - Bank entries into the macro
     - -114.5 ps (16)
     - -79.3 ps (16)
   * - Partition lines into a pair's gate enable
     - -78.6 ps (4)
     - -49.8 ps (8)
   * - ``cfg_sync``
     - met
     - -60.1 ps (2)
   * - Total
     - -142.8 ns
     - -65.7 ns

The totals are the route report's (both corners loaded) and the class
session's (SS alone). The read return gained less than on T19's route,
because the full global route detoured the hops that it held to M4 to M7.
Their guides add up to 803.7 mm against 509.9 mm of span, and 784 of the
4,112 hops run over twice their span, while on T19's route the same hops,
routed incrementally, took 553.9 mm. The worst return path crosses from
pair 0 to column 3 with hops of 170.7, 167.0 and 312.0 ps on 43, 40 and
65 fF. The hold buffers of the 180 ps target add to the band's load, and
global route left 4 overflow markers where T19 had none.

A second global route of the same tree, with the marking taken off the
hops in a copy of its database, ended without overflow but read worse.
The clock marking therefore stays in the flow. Its risk is the
congestion: ``flow/route.tcl`` stops when the incremental route after its
repair ends congested, as the experiment's did.

.. list-table:: Global route of the rerun's tree before repair, SS
   :header-rows: 1

   * - Hops
     - Overflow markers
     - Read return
     - Worst slack
     - Total (route report)
   * - As clock nets
     - 4
     - -331.3 ps (381)
     - -363.2 ps
     - -69.1 ns
   * - As signal nets
     - 0
     - -425.3 ps (510)
     - -425.3 ps
     - -103.6 ns

The route stage's repair, started by hand afterwards on the first of
these, took setup from -363.2 to -181.1 ps by its own estimate (a scan
input of column 3), with 857 endpoints left, and then found 24,564
endpoints under its 30 ps hold margin at the two corners. It was stopped
in that hold repair, before its incremental global route.

Not run
-------

No RTL changed, so the testbench was not run again and the NAK budget of
13 cycles and the line rate stand as they were. No detailed route,
extraction or sign-off was run. The experiments on T19's database load the
slow corner only and repair no hold. The rerun's route stage was stopped
after its global route. Its repair was then started by hand with the
commands of ``flow/route.tcl`` on one thread and stopped in its hold
repair, so the rerun has no figures on repaired parasitics. At FF before
repair, ``func`` hold missed by 21.5 ps (308 endpoints, the bank address
and write data registers into the macros and the write broadcast) and
``shift`` hold by 39.3 ps at ``scan_out[4]``. Moving the banks' port
select and valid registers to the foot of their channel, where three
quarters of the select loads are, was not tried.
