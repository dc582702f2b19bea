P35, X9 and T35: the partition rebuilt, and the top placed on its views
========================================================================

Runs T34 and earlier placed and routed the top on the views of a partition
older than the one in its GDS. T35 is the top's layout on the views of the
partition that it holds, from its floorplan on, as ``make
final-bitonto_rrb`` builds it. The machine held no build folder, so the
partition was built again first (P35). X9 placed the top early on the
partition's views before its ECO stage, to see what the partition's last
stage changes for the top. All three runs are on commit ``1eedd1a``, whose
RTL, constraints and flow are those of P34 and T34.

P35: the partition rebuilt
--------------------------

P35 is ``make abstract-final-rrb_port abstract-rrb_port`` from an empty
build folder with ``THREADS=4 ROUTE_THREADS=4``, the thread counts of P34.
Each stage figure that P34's record gives came out the same, and so did
the worst path after the ECO stage:

.. code-block:: text

       36768 5.87E+03 cells
   [INFO RSZ-0032] Inserted 1332 hold buffers.      (tree, func)
   [INFO RSZ-0032] Inserted 325 hold buffers.       (tree, shift)
   worst slack max -37.03 ... worst slack max -3.48 (global route, before and after repair)
   [INFO RSZ-0032] Inserted 38 hold buffers.        (global route)
   [INFO RSZ-0032] Inserted 153 hold buffers.       (ECO, first pass)
   [INFO RSZ-0032] Inserted 142 hold buffers.       (ECO, second pass)
   Clock delay buffers: 1
   u_ingress/beat_data[235]_reg/D (SDFHx1_ASAP7_75t_L) 1097.28 1087.53    9.75 (MET)

The obstruction of its LEF abstract ends at x = 124.067 um, as P34's does.
The ECO stage's first pass stopped once on a pin without an access point
(``DRT-1231`` on ``u_egress/fifo[3][214]_reg/D``) and its second session
routed with that net noted, as the stage provides. On this machine the
partition took 4 hours 20 minutes from synthesis to its last view at 4
threads: the detailed route 1 hour 36 minutes, the ECO stage's two passes
59.7 and 53.2 minutes of routing.

The partition's whole ``signoff run signoff/rrb_port.toml`` on P35
(without ``--record``, so that its ``record`` check compares P35 with P34's
figures in ``signoff.csv``) passes all 29 checks that apply, in 72
minutes at 6 cores beside the top's stages:

.. code-block:: text

   figures: bench_line_rate_permille=1000 bench_nak_replay_cycles=12 synth_cells=36766 die_area_um2=12698 core_area_um2=12213 cell_area_um2=6451.3 wire_length_um=2.9712e+05 power_mw=24.487 period_ns=0.88889 setup_slack_ns=0.008523 hold_slack_ns=0.006736 timed_endpoints=38809 exceptions=13 excepted_endpoints=9132 max_delays_ns=0.88889
   SIGNOFF PASS rrb_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +8.5 ps at SS, hold +6.7 ps and power 24.5 mW are P34's figures,
so P34's sign-off stands for the partition that T35 holds, and the top's
``levels`` check can read this run.

X9: the top on the partition's views before its ECO stage
----------------------------------------------------------

X9 wrote the partition's views from P35's routed database before its ECO
stage (``ABSTRACT_SOURCE=10_route``, placement parasitics) in a scratch
build folder, and ran ``make global-route-bitonto_rrb`` there with
``make -o`` on that abstract, beside P35's ECO stage. Its LEF obstruction
ends at x = 123.611 um, so the 0.45 um strip that the T34 record found
between P33's and P34's abstracts comes from the ECO stage's cells and
wires at the partition's east edge.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing at SS)
     - T34 (P33's routed views)
     - X9 (views before the ECO stage)
     - T35 (P35's routed views)
   * - Setup after placement
     - -107.7 ps
     - -148.7 ps
     - -144.1 ps
   * - Setup after the tree
     - -93.5 ps
     - -107.1 ps
     - -110.7 ps (a pool column's clock gate enable)
   * - Hold buffers after the tree, func / shift
     - 5,906 / 20
     - 6,861 / 1,101
     - 5,950 / 25
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Setup and hold at global route
     - -181.6 ps, +4.9 ps
     - -219.5 ps, +9.0 ps
     - -177.2 ps, -0.4 ps

The worst path after placement is the read return in both X9 and T35, a
path of the top alone: in T35 from ``u_pair3/u_bank0/out_port[1]_reg``
into ``u_pool_bus/u_column1/pr_rdata[51]_reg``, in X9 from
``u_pair0/u_bank1/out_port[3]_reg`` into
``u_pool_bus/u_column3/pr_rdata[14]_reg``. T35's 36 ps against T34 come
from the placement of the read return, not from the partition's views. The tree's
level rounds balanced the same 111 groups to the same target of 510.4 ps
in X9 and T35 (from 503.3 to 554.2 ps after the third round), and each
bank's clock pin got the same buffers. X9's views, with placement
parasitics inside the partition, cost the top 911 more functional and
1,076 more shift hold buffers than T35's routed views.

T35: the top on P35's views
---------------------------

T35 is ``make final-bitonto_rrb`` at 8 threads in the build folder of
P35, from the top's floorplan on (its synthesis ran there beside P35 and
gave 49,671 cells). Its floorplan to its tree took 1 hour 40 minutes
beside P35's sign-off, and its global route 7 minutes, with no overflow:

.. code-block:: text

   Global route overflow markers: 0
   Before repair on global-route parasitics
   worst slack max -177.20
   worst slack min -0.38
   tns max -9501.14

The detailed route that follows in the same stage was stopped a minute
after it began, and has not run. T35's route, final stage and sign-off
groups, and with them the checks that the T34 record found failing
(``lvs``, ``macros``, ``routing``, ``clocks``) and the regional gate
outputs, are still to come. ``make final-bitonto_rrb`` in this build folder
runs the route stage again from its global route.
