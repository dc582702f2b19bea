P32, T31 and T32: the partition with the retry mends, and the top around it
===========================================================================

Ten faults in the port's retry, replay, probe, egress and crossing logic
were mended on the RTL of commit ``222235d`` (see the RTL freeze table in
the README). Each has a run that fails on the old RTL and passes on the
new one. These runs lay out the partition on the mended RTL and judge the
top around it.

P32: the partition
------------------

P32 is ``make final-rrb_port abstract-final-rrb_port`` from an empty build
folder on the RTL of commit ``b925d58``, at 8 threads. Its ECO stage stopped
in the second pass, in the second route step, on a pin without an access
point (``DRT-1231`` at ``u_egress/skid_beat[118]_reg/SE``). Only the first
step noted such nets for the next session, so the stage failed. Commit
``4613502`` notes them in every step, and P32's ECO stage ran again from its
first pass on that commit.

The mends add 821 cells after synthesis (35,723 to 36,544). The outline,
derived at 52% starting utilization from the netlist that placement starts
from, grows from 123.552 x 101.520 um to 124.416 x 102.060 um, 12,698 um²
against the goal of 12,700.

.. code-block:: text

   Mapping buffers removed: 2722, kept at pins: 304
   Cells 33822, flops 9318, cell area with scan 5620.8 um2, macro area 702.2 um2
   Die 124.416 x 102.060 um

The flow's own figures up to the route, against P30:

.. list-table::
   :header-rows: 1

   * - Stage
     - P30
     - P32
   * - Cells after synthesis
     - 35,723
     - 36,544
   * - Outline
     - 123.552 x 101.520 um, 12,543 um²
     - 124.416 x 102.060 um, 12,698 um²
   * - Setup after the tree (SS)
     - -1.4 ps (P28, ``u_replay/fetch_request_reg``)
     - +0.5 ps (``u_ingress/settled_seq[7]_reg``)
   * - Hold buffers after the tree, func / shift
     - 1,698 / 321
     - 2,129 / 322
   * - Global route, before and after repair
     - -15.9 ps after repair (P28)
     - -29.9 ps, then -11.3 ps, and 32 hold buffers
   * - Detailed route
     - 0 violations
     - 0 violations in 43 minutes, peak 19.5 GB


The second run of the ECO stage took two sessions in its first pass, as
before. Ahead of its second pass the nets of the two blocked pins that the
first run had met (``net6513`` and ``net6007``) were noted by hand, which
is what the stage's later sessions would have done from the same database.
The second pass then routed to 0 markers after 6 steps in 27.3 minutes.
The stage's own timing on the extracted wires still missed the one path:

.. code-block:: text

   u_replay/fetch_request_reg/D (SDFHx1_ASAP7_75t_L) 1076.94 1082.35   -5.42 (VIOLATED)

The whole ``signoff`` run on commit ``4613502`` passes 26 checks and fails
three:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 98 s
         fail setup/func/SS: -0.003445 ns (at least 0), u_rx/word_seq[6]_reg/QN to u_replay/fetch_request_reg/D; 1 of 18765 endpoints miss, by 0.003445 ns in all
   FAIL  clocks       12 of 13 items passed, 750 s
         fail port_skew/func/SS/core_clk: 0.044915 ns (at most 0.044444), u_ingress/beat_data[156]_reg/CLK at 0.2042, mean 0.2491; 1 of 1911 port registers over
   FAIL  record       15 of 17 items passed, 0 s
   figures: synth_cells=36542 die_area_um2=12698 core_area_um2=12213 cell_area_um2=6495.2 power_mw=24.995
            setup_slack_ns=-0.003445 hold_slack_ns=0.003625
   SIGNOFF FAIL rrb_port (not signed off): 26 passed; failed: slack, clocks, record

DRC, LVS, routing, IR drop, crossings, equivalence, gatesim (24 of 24),
coverage (99.0% of lines, 98.3% of branches) and mutants (30 of 30 and 19
of 20, the known survivor 97) pass. The record check compares with P30's
figures in ``signoff.csv``, which are not renewed from a failing run. The
missed path runs through 22 gates (27 in P28). Of the mends, only
the replay's end (commit ``dc076bb``) adds to its cone, one register input
to the term that clears the replay.

T31: tie cells at the top, on the old partition's tree views
------------------------------------------------------------

Logic mapping leaves one tie cell with a buffer for each constant output
of a module (``hilomap -singleton`` and ``insbuf``). At the top, the buffer
of ``u_csr``'s constant ``csr_addr[0]`` and ``csr_addr[1]`` drove all four
partitions across the die, and T30's sign-off read 1.48 ns of slew there.
The top's floorplan now removes such buffers where they drive no pin of
the die and gives each load its own tie cell (``repair_tie_fanout``), and
leaves the new tie cells unplaced for global placement. The first try
left them placed beside the partition pins, over the partitions, and the
grid stage stopped on them:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_port3_18/VDD at location (398.349um, 110.382um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The floorplan also ends column 1's north pins 4 um short of the die's
middle, as column 2's start 4 um after it, since the last ``ing1_*`` pins
lay among ``cfg_sync``, ``core_clk`` and ``core_rst_n``.

T31 built the top from synthesis to global route with ``make
route-bitonto_rrb ABSTRACT_SOURCE=9_cts`` on commit ``232f720``, on the
clock-tree views of a partition built from the RTL before the mends (the
outline of P30). Its detailed route was stopped at 80% of the first pass
(43,238 violations there, 27.5 GB), because beside P32's route it would
have run out of memory.

.. code-block:: text

   Tie buffers removed: 2
   [INFO RSZ-0042] Inserted 114 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 6 tie TIEHIx1_ASAP7_75t_L instances.

T32: the top around P32
-----------------------

With P32's outline the top's die would be 528.768 x 269.46 um, 142,482 um²,
over its goal of 141,540. The band between the partitions and the bank
pairs therefore comes down from 73.6 to 71.5 um in ``flow/bitonto_rrb.tcl``
(71.17 um as placed, against 73.44 um in T30), for a die of 528.768 x 267.3
um, 141,340 um².

T32 is ``make global-route-bitonto_rrb ABSTRACT_SOURCE=9_cts`` on commit
``5421391`` with P32's clock-tree views, in a build folder that holds a copy
of P32's stages up to the tree.

Its detailed route was stopped at half of the first pass (35,707
violations there, where T31 had 27,535 at the same point), because P32's
ECO stage had to run again and the two do not fit in memory together.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing at SS)
     - T30
     - T31
     - T32
   * - Partition views
     - P30, routed
     - before the mends, tree
     - P32, tree
   * - Die
     - 525.312 x 268.92 um
     - 525.312 x 268.92 um
     - 528.768 x 267.3 um
   * - Setup after placement
     - -127.2 ps
     - -138.2 ps
     - -127.0 ps
   * - Setup after the tree
     - -114.2 ps
     - -95.6 ps
     - -140.0 ps
   * - Hold buffers after the tree, func / shift
     - 4,738 / 28
     - 4,823 / 684
     - 5,909 / 314
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Setup, TNS and hold at global route
     - -240.8 ps, -23.4 ns, +9.0 ps
     - -161.0 ps, -3.3 ns, +12.1 ps
     - -233.2 ps, -12.9 ns, +18.2 ps

The worst path after T32's tree is again the read return, into
``u_pool_bus/u_column3/pr_rdata[78]_reg``. The shift hold buffers rise
from 28 to 314 and 684 with the partition's tree views, whose clock
latency differs from a routed partition's, so these counts say little
about a top built on P32's routed views.

Floorplan IR on T32's grid (run IR5)
------------------------------------

``make top-ir-floorplan`` on T32's power grid, with the bump sources of the
new die (commit ``f6935d7``) and the partitions at 25.4 mW:

.. code-block:: text

   PASS VDD drop 9.02 mV, 1.432% of 0.63 V (limit 1.6%), 199.0 mW drawn
   PASS VSS drop 8.98 mV, 1.425% of 0.63 V (limit 1.6%), 199.0 mW drawn

T30's floorplan grid gave 1.143% and 1.389% (run IR4).

Not run
-------

The top has not been routed in detail around P32, and none of its
sign-off checks has run on T31 or T32. P32's clock report, scan shift,
SLVT share and hand-off views have not been run. The tie cells' effect on the
``electrical`` check is therefore not measured yet.
