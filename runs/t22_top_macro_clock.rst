T22 to T24: the bank macros' clock, the read return hops and the tree target
============================================================================

Run T22 built the top on commit ``d466aae`` with the partition views of
run P30, from synthesis to global route, and was stopped in the route
stage's ``repair_design``. Its tree stage carried 24,092 hold buffers and
its global route 87 overflow markers, so it was taken apart on its saved
tree database before any more routing. Run T23 built the fix of commit
``2bba3f5`` with the same synthesis, partition views and floorplan. Its
route stage was stopped in ``repair_design`` and was run again from its
saved tree database with the same command.

Run P31 built the partition from an empty build folder on commit
``d466aae``. Its synthesis netlist and its placed, tree, routed, ECO and
final databases have the same checksums as those of run P30. Its whole
``signoff`` run on commit ``f6e8278`` passes (SIGNOFF PASS, 29 checks,
setup +0.15 ps at SS and hold +5.15 ps), and with ``--record`` it writes
the same figures as P30's row of ``signoff.csv``.

Cause: hold at the bank macros
------------------------------

T22's hold before the tree repair, on placement parasitics, by class
(start and end with their indices folded):

.. list-table:: T22, tree database, hold classes before repair
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Corner
   * - ``entry_data_q`` to the macro's ``wd_in``
     - 1,854
     - -67.8 ps
     - FF
   * - ``entry_data_q`` scan chain hops
     - 820
     - -22.7 ps
     - FF
   * - ``write_data`` to ``entry_data_q/D``
     - 333
     - -14.1 ps
     - FF
   * - ``rxN_data`` to ``u_portN/rx_data``
     - 132
     - -115.6 ps; -89.7 ps
     - SS; FF
   * - ``pw_data`` to ``write_data``
     - 112
     - -11.0 ps
     - FF

The largest class is the write data from a bank's entry registers into its
own SRAM. A path at FF (``u_pair1/u_bank0``, placement parasitics):

.. code-block:: text

   launch   325.7 ^ u_pair1/u_bank0/entry_data_q[259]_reg/CLK
            420.4 ^ u_pair1/u_bank0/u_sram.u_macro/wd_in[3]
   capture  352.4 ^ clkbuf_3_3_0_clock_group_u_pair1_u_gate_u_icg_clk/Y
            437.9 ^ clock_macro_u_pair1_u_bank0_u_sram_u_macro/Y  (85.5 ps, 25.5 fF)
            441.0 ^ u_pair1/u_bank0/u_sram.u_macro/clk
            50.0 library hold time, slack -51.0 ps

The tree stage holds each macro's clock pin back from the clock tree
builder and drives it with its own buffer, ``clock_macro_*``. In T22 that
buffer took its input from a leaf of the pair's level group, behind the
chain of delay buffers that lifts the group to the tree target, and then
drove a long wire to the macro: the macro clock arrived 115 ps after the
entry registers at FF and at 604.5 to 638.1 ps at SS against the tree
target of 526.7 ps. The SRAM model's 50 ps hold time adds to that. Setup
into ``wd_in`` kept +298 ps at SS, so the macro clock had room to come
earlier.

Cause: overflow of the read return hops
---------------------------------------

T22's global route took 46 minutes and left 87 overflow markers, 43,925
of total overflow (M4 30,505, M6 12,221, M5 774, M7 425), around y 150 to
180 um on the hops and the ``write_data`` nets. The read return hops were
marked as clock nets there (run T21), which keeps them on M4 to M7 beside
the tree. Run T19, with the hops as signal nets, had no overflow.

Fix
---

Commit ``2bba3f5`` changes ``flow/cts_bitonto_rrb.tcl`` in two ways:

* After the tree, each ``clock_macro_*`` buffer moves its input up the
  branch one buffer at a time, with the parasitics estimated again after
  each step, until the macro clock pin is within 10 ps of the tree target.
  A one-jump estimate tried on T22's tree reached only 564 to 594 ps.
* The hops are routed as signal nets again.

Results
-------

T23's tree stage log:

.. code-block:: text

   Macro clock u_pair0/u_bank0/u_sram.u_macro/clk: 604.5 ps, now 523.3 ps, 3 buffers up, tree target 526.7 ps
   Macro clock u_pair0/u_bank1/u_sram.u_macro/clk: 634.2 ps, now 508.6 ps, 4 buffers up, tree target 526.7 ps
   Macro clock u_pair1/u_bank0/u_sram.u_macro/clk: 635.1 ps, now 525.5 ps, 5 buffers up, tree target 526.7 ps
   Macro clock u_pair1/u_bank1/u_sram.u_macro/clk: 638.1 ps, now 535.2 ps, 4 buffers up, tree target 526.7 ps
   Macro clock u_pair2/u_bank0/u_sram.u_macro/clk: 620.2 ps, now 532.8 ps, 3 buffers up, tree target 526.7 ps
   Macro clock u_pair2/u_bank1/u_sram.u_macro/clk: 631.6 ps, now 525.4 ps, 4 buffers up, tree target 526.7 ps
   Macro clock u_pair3/u_bank0/u_sram.u_macro/clk: 623.3 ps, now 528.7 ps, 3 buffers up, tree target 526.7 ps
   Macro clock u_pair3/u_bank1/u_sram.u_macro/clk: 623.2 ps, now 511.5 ps, 4 buffers up, tree target 526.7 ps
   Read return hops rebuilt: 4112, their 3844 old buffers taken off

.. list-table:: T22 against T23
   :header-rows: 1

   * - Figure
     - T22
     - T23
   * - Hold endpoints before the tree repair, FF / SS (placement parasitics)
     - 3,716 / 380
     - 1,806 / 375
   * - ``entry_data_q`` to ``wd_in`` hold endpoints
     - 1,854, worst -67.8 ps
     - none
   * - Hold buffers of the tree repair, func / shift
     - 24,092 / 67
     - 5,904 / 67
   * - Setup after the tree repair (placement parasitics, SS)
     - -80.7 ps
     - -78.1 ps (``u_port3/egr_ready``)
   * - Global route overflow (total, markers)
     - 43,925, 87 markers
     - 11, 9 markers
   * - Global route time
     - 46 min 25 s
     - 34 min 13 s
   * - Before the route stage's repair, global-route parasitics, SS: WNS, TNS, hold
     - -551.0 ps, -49,724 ps, -20.5 ps
     - -551.0 ps, -99,615 ps, -28.6 ps

T23's nine markers are on M4 at (174.4 to 179.6, 217.2) um, one track
over capacity each, on three read return hops, four repair buffer nets,
``ing1_data[42]`` and a bank write data bit.

Hold classes left on T23's tree database before the tree repair
(placement parasitics):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Corner
   * - ``entry_data_q`` scan chain hops
     - 816
     - -33.1 ps
     - FF
   * - ``write_data`` to ``entry_data_q/D``
     - 343
     - -15.5 ps
     - FF
   * - ``rxN_data`` to ``u_portN/rx_data``
     - 132
     - -115.6 ps; -89.7 ps
     - SS; FF
   * - ``pw_data`` to ``write_data``
     - 112
     - -11.0 ps
     - FF
   * - AXI4-Lite and register paths
     - 32 each
     - -80.0 ps
     - SS

Flat clock arrivals on T23's tree
---------------------------------

``make clock-arrivals`` was run on a netlist and SPEF written from T23's
tree database (``9_cts.odb``, placement parasitics) with P30's final
netlist and SPEF, in a folder of its own. These are not final databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Regional gate outputs
     - 247.3 to 264.9 ps, 17.5 ps apart
     - 172.2 to 177.8 ps, 5.7 ps apart
     - 40 ps
   * - core_clk insertion, both levels
     - 587.7 ps
     - 405.7 ps
     - 595 ps
   * - core_clk skew, both levels
     - 146.6 ps (fails)
     - 104.5 ps (fails)
     - 100 ps
   * - core_clk, top registers and macros
     - 505.8 to 587.7 ps
     - 339.1 to 405.7 ps
     - 
   * - core_clk, each partition
     - 441.0 to 518.0 ps
     - 301.2 to 376.8 ps
     -
   * - cfg_clk insertion and skew
     - 536.9 ps, 10.2 ps
     - 362.3 ps, 7.8 ps
     - 710 ps, 100 ps
   * - Receive clock insertion and skew
     - 228.0 ps, 30.6 ps
     - 137.8 ps, 20.8 ps
     - 350 ps, 100 ps
   * - Worst enable setup and hold slack at the gates
     - +148.6 ps (pair 3), +382.6 ps (partition 3)
     - +461.5 ps (pair 3), +227.6 ps (partition 3)
     - 0

The skew across both levels fails because the top's registers sit 58 ps
later on average than the partitions' (547.3 against 489.6 ps at SS) and
each level spreads by about 75 ps on its own. The earliest sink is a
partition's descriptor macro clock (441.0 ps) and the latest a bank's
output register in pair 2 (587.7 ps).

Route stage
-----------

The route stage's repair on global-route parasitics (``flow/route.tcl``):

.. code-block:: text

   [INFO RSZ-0034] Found 1045 slew violations.
   [INFO RSZ-0038] Inserted 1237 buffers in 1034 nets.
   [INFO RSZ-0094] Found 1719 endpoints with setup violations.
       0* | ... | -550.998 |   -56485.2 |   -90541.2 |   1719 | scan_out[4]
    final | ... | -262.465 |   -34988.3 |   -77311.5 |   1671 | u_pool_bus/u_column3/pr_rdata\[123\]_reg/D
   [INFO RSZ-0046] Found 3210 endpoints with hold violations.

``repair_design`` took about an hour for its 1,237 buffers. Stack samples
of the running process show each repeater calling the global router's
``updateDirtyRoutes``, which reruns FastRoute's congestion pass
(``check2DEdgesUsage``, ``updateCongestionHistory``) over the whole grid.

The hold repair that follows places its buffers one at a time in the same
way. It starts from 3,210 endpoints short of the 15 ps margin at SS and
FF, where T19's, at SS alone, started from 243. T19's whole repair (2,037
slew buffers, 1,991 resized cells, 75 setup and 244 hold buffers) took
about 68 minutes with no overflow, so the time goes with the count of
changes more than with T23's 9 overflow markers. T23's route stage
reached its time-out of 5 hours in that hold repair, 2 hours 26 minutes
after it began and before it had printed its first progress line, so
neither a repaired global route nor a detailed route of T23 exists.

T24: the tree target
--------------------

The flat clock report of T23 shows why the skew fails. Each partition's
gated registers arrive 238.6 ps after its gate output at SS, while the top
levels its register groups to 260 ps after its own gates, a figure from an
older partition. Run T24 ran the tree stage and its repair of commit
``1f1aa7e`` (tree target 240 ps) on T23's scan-stitched database, by hand
with the commands that ``make`` runs, at 4 threads. The shift-mode hold
repair (67 buffers, as in T23) and a global route with ``ROUTE_STOP=global``
followed, and the route stage's repair and the detailed route were not run.

.. list-table:: T23 against T24, tree stage, placement parasitics
   :header-rows: 1

   * - Figure
     - T23
     - T24
   * - Top tree target at SS
     - 526.7 ps
     - 506.7 ps
   * - Delay buffers of the levelling
     - 855
     - 702
   * - Setup after the tree repair, SS
     - -78.1 ps
     - -41.5 ps (``u_pool_bus/u_column3/_1249_/ENA``)
   * - Hold buffers of the tree repair, func
     - 5,904
     - 5,340
   * - core_clk, top registers and macros, SS
     - 505.8 to 587.7 ps, mean 547.3 ps
     - 491.1 to 558.4 ps, mean 527.7 ps
   * - core_clk insertion and skew across both levels, SS
     - 587.7 ps, 146.6 ps
     - 558.4 ps, 117.2 ps (fails)
   * - core_clk insertion and skew across both levels, FF
     - 405.7 ps, 104.5 ps
     - 385.4 ps, 84.1 ps
   * - Regional gate outputs, SS
     - 17.5 ps apart
     - 18.3 ps apart
   * - Worst enable setup slack at the gates, SS
     - +148.6 ps
     - +163.3 ps
   * - Global route overflow (total, markers)
     - 11, 9 markers
     - 2, 1 marker, at the same spot on M4 and M6
   * - Before the route stage's repair, global-route parasitics, SS: WNS, TNS, hold
     - -551.0 ps, -99,615 ps, -28.6 ps
     - -551.0 ps, -76,249 ps, -25.3 ps

On T24's global route, before repair, 848 endpoints fail setup at SS
(T23: 1,380). The read return from the bank output registers is worst
(-463.1 ps on 355 endpoints from ``out_port``, -322.3 ps on 161 from
``out_valid``), then the write broadcast (-351.3 ps, 209; T23 -489.1 ps),
ingress (-113.4 ps, 59; T23 -138.4 ps on 499, since the inputs count from
the top's earlier mean) and the three partition ``scan_out`` pins in
``func`` (-551.0 ps, which the repair buffers).

The skew at SS still fails by 17.2 ps. The top's registers keep a mean 38
ps after the partitions', because the levelling adds delay only to groups
below the target and leaves the groups above it (up to 546.2 ps on
placement parasitics) where they are, and both levels spread by about 70
ps. The earliest sink is a partition's descriptor macro clock (441.1 ps)
and the latest a bank entry register of pair 2 (558.4 ps).

Open
----

* The receive inputs. The top constrains ``rxN_data`` and ``rxN_valid``
  with a minimum input delay of 0 against the mean clock arrival of their
  capture registers, which the constraints look up among the top's
  registers. The capture registers are inside the partitions, so the
  lookup finds none and the minimum delay counts from the clock pin: the
  data may change 0 ps after the pin's edge while the partition's
  registers see that edge about 175 ps later at SS. The route to each
  ``rx_data`` pin therefore carries nine hold buffers (about 200 ps). The
  fix is to take the partition's register arrival from its view into that
  mean; it changes the top's constraints and was not run.
* The scan chain hops between bank entry registers (816 endpoints, -33.1
  ps at FF) come from the spread of the levelling groups under one pair
  gate; they are fixed by hold buffers.
* Setup on global-route parasitics, -551.0 ps at SS before repair in
  both runs. Its classes on T23's global route were not read before this
  record was written.
