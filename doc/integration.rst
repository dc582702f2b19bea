Integration
===========

Bitonto-RRB is delivered as a hard block, ``bitonto_rrb``, that contains
four placed instances of the port partition ``rrb_port`` and the shared
pool. You place it once for each group of four 200G ports. This page gives
what you need to place, clock, reset, test, power and configure it, and how
to build and read its views. The pins and registers themselves are given in
Interface.

Each figure below is marked with the run that measured it, so that you can
replace it from the next hand-off. The partition on the current RTL is run
P34, which passes its whole sign-off. Figures marked P33 were measured on
the RTL before the last mends of the RTL freeze table, with the same pins,
budgets, constraints and outline. Figures marked P30 were measured on the
partition before the retry mends, which has the same pins, budgets and
constraints and an outline 0.864 um narrower and 0.54 um lower. The top's
figures come from run T30, built on P30's views, unless marked T33 or
T34, the top routed around P33 and P34. The top is not signed off.

Outline and pins
----------------

The top's outline is 528.768 x 267.3 um around the current partition (run
T34) and was 525.312 x 268.92 um in run T30. A partition's is 124.416 x
102.060 um (run P34). The LEF abstract and the GDS
give both exactly. The pin positions below are those of T30. On the new
die the floorplan places them by the same rules, so they move by a few
micrometres. Port N's partition lies in column N, counted from the west,
with its bank pair at the north edge above it.

.. list-table::
   :header-rows: 1

   * - Edge of ``bitonto_rrb``
     - Pins
     - Count
     - Layer
   * - North, above column N
     - ``ingN_*``
     - 4 x 265
     - M5
   * - North, centre (x = 261.3 to 264.0 um, run T30)
     - ``cfg_sync``, ``core_clk``, ``core_rst_n``
     - 3
     - M5
   * - South, below column N
     - ``egrN_*``, ``rxN_*``, ``rx_clkN``, ``rx_rst_nN``
     - 4 x 362
     - M5
   * - West
     - ``axi_*``, ``cfg_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``scan_in[19:0]``, ``scan_out[19:0]``
     - 150
     - M4
   * - East
     - None
     - 0
     -
   * - Over the core
     - ``VDD``, ``VSS``
     - Straps
     - M9

Place the switch core's stream sources for port N north of column N and
the port's MAC and receive PCS south of it. The block routes signals on
M1 to M7, and M8 and M9 carry only its power grid.

Inside the block each partition has 900 pins on its north edge (pool,
register bus, ingress, ``core_clk`` and test) and 362 on its south edge
(egress, receive and ``rx_clk``), all on M5, with its supplies on M6
(run P30). The pins of each edge run from about 1.2 um to 122.4 um from
the partition's west side, with ``core_clk`` first on the north edge and
``rx_clk`` first on the south edge. You only need these to read the
partition's own views.

Clocks
------

Each clock enters at one pin. The block is timed with every clock pin
driven by a ``BUFx8_ASAP7_75t_R``, so give it a driver at least as strong.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin and place
     - Frequency
     - Insertion cap
   * - ``core_clk``
     - ``core_clk``, north edge at x = 262.7 um, M5
     - 1.125 GHz
     - 595 ps
   * - ``cfg_clk``
     - None, ``core_clk`` divided by two inside the block
     - 562.5 MHz
     - 710 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - ``rx_clkN``, south edge below column N, M5
     - 937.5 MHz ±100 ppm
     - 350 ps
   * - ``scan_clk``
     - ``scan_clk``, west edge, M4, shift mode only
     - 100 MHz
     -

The caps hold at SS (0.63 V, 100 C). The ``core_clk`` cap matches that of
the neighbouring packet buffer and MACs, so your trunk tap at the block's
pin must arrive at the same time as the taps of those blocks. Inside the
block ``core_clk`` runs on a placed trunk to eight regional clock gates,
one for each bank pair and one for each partition, whose outputs must
arrive within 40 ps of each other. Every ``core_clk`` register of both
levels must then lie within 100 ps of every other.

The arrivals at the boundary, measured from each clock pin on both routed
netlists with their parasitics (``make clock-arrivals``, run T30 with the
partition of run P30), are given below. They count the late arrival with
the constraints' 5% derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS earliest to latest
     - SS skew
     - FF earliest to latest
     - FF skew
   * - ``core_clk``
     - 57,383
     - 502.9 to 656.0 ps
     - 153.1 ps
     - 346.1 to 457.3 ps
     - 111.2 ps
   * - ``cfg_clk``
     - 155
     - 565.5 to 580.8 ps
     - 15.3 ps
     - 382.3 to 393.2 ps
     - 10.9 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - 354 each
     - 185.9 to 224.6 ps
     - 30.6 ps
     - 110.4 to 134.5 ps
     - 20.8 ps
   * - Regional gate outputs
     - 8
     - 309.1 to 344.6 ps
     - 35.5 ps
     - 217.2 to 234.8 ps
     - 17.6 ps

In run T30 the gate outputs lie within 40 ps, but ``core_clk`` reaches
656.0 ps against its cap of 595 ps and its skew is 153.1 ps, because the
top's registers arrive a mean 610.9 ps against the partitions' 547.7 to
565.1 ps. The block does not yet meet the figures that your trunk is
planned against. Balance the trunk to the cap of 595 ps, not to these
arrivals.

The partition's own trees, measured from its pins on its final database
(run P30, ``make clock-report-rrb_port CLOCK_STAGE=final``), are within
their caps and 100 ps:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS earliest to latest
     - SS skew
     - FF earliest to latest
     - FF skew
   * - ``core_clk``
     - 8,919
     - 147.3 to 208.1 ps
     - 60.9 ps
     - 93.6 to 132.0 ps
     - 38.4 ps
   * - ``rx_clk``
     - 354
     - 83.2 to 90.5 ps
     - 7.3 ps
     - 53.2 to 56.1 ps
     - 2.9 ps

The receive clocks are asynchronous to each other and to ``core_clk``, and
each needs only its own PCS clock at its pin. ``cfg_clk`` is not a pin.
Its phase is set by ``cfg_sync``, which the chip's clock controller
launches on ``core_clk``. The divided clock rises on the core edge after
the one that samples ``cfg_sync`` high, and on every second edge after
that. Its phase is undefined until the first pulse, and no reset changes
it. Pulse ``cfg_sync`` at least once before the first AXI4-Lite access. A
later pulse in the same phase changes nothing, and a pulse in the other
phase moves ``cfg_clk`` by one core cycle, so send it from the controller
that also times the configuration bus.

Port budgets
------------

Each budget is the external delay that the block allows on a pin, both as
input and as output delay, with inputs driven by ``BUFx2_ASAP7_75t_R`` and
outputs loaded with 10 fF. A budget counts from the mean arrival of its
clock at the block's registers, not from the clock pin. The hand-off SDC
therefore names one register near that mean as the ``-reference_pin`` of
each delay, and the SDC's clock latency must come from the block's own
tree when you time it at the chip level.

.. list-table::
   :header-rows: 1

   * - Interface
     - ``bitonto_rrb`` pins
     - Budget
   * - Ingress
     - ``ingN_*``
     - 400 ps on ``core_clk``
   * - Egress, with ``egrN_ready``
     - ``egrN_*``
     - 440 ps on ``core_clk``
   * - Receive
     - ``rxN_valid``, ``rxN_data``
     - 430 ps on ``rx_clkN``
   * - Configuration
     - ``axi_*``
     - 880 ps on ``cfg_clk``
   * - Divider phase
     - ``cfg_sync``
     - 400 ps on ``core_clk``
   * - Test, shift mode
     - ``scan_in``, ``scan_out`` and every data pin
     - 5 ns on ``scan_clk``

A partition's budgets are the top's plus the top wiring between the die pin
and the partition pin. You need them only to time the partition's views on
their own.

.. list-table::
   :header-rows: 1

   * - Interface
     - ``rrb_port`` pins
     - Budget
     - Minimum input delay
   * - Ingress
     - ``ing_*``
     - 550 ps on ``core_clk``
     - 30 ps
   * - Egress
     - ``egr_*``
     - 460 ps on ``core_clk``
     - 0 ps
   * - Receive
     - ``rx_valid``, ``rx_data``
     - 450 ps on ``rx_clk``
     - 0 ps
   * - Pool, register bus, enable and core reset
     - ``pw_*``, ``pr_*``, ``csr_*``, ``port_enable``, ``core_rst_n``
     - 444 ps on ``core_clk``
     - 10 ps
   * - Receive chain output ``scan_out[0]``
     - ``scan_out[0]``
     - 4.5 ns on ``scan_clk`` in shift mode, the whole period in ``func``
     -
   * - Test, shift mode
     - Every other data pin
     - 5.5 ns on ``scan_clk``
     - 0 ps

The minimum input delays are the earliest that the top changes each pin
after the mean arrival, derived in the Specification (Port budgets). Every
output keeps a minimum of 0, so it holds its value until the mean arrival.

The reset pins have no budget. Each is bounded by a ``set_max_delay`` of
one ``core_clk`` period from its pin, without clock latency, and has no
hold check.

Configuration bus
-----------------

Drive the AXI4-Lite pins from the chip's configuration bus clock, which
must have the phase that ``cfg_sync`` sets. The slave takes one access at
a time and answers within 16 ``cfg_clk`` cycles while the core is out of
reset. In the SDC, ``cfg_clk`` is a clock generated from ``core_clk``, and
you time the bus at the chip level against it.

To bring a port up, write its ``REGION_BASE``, ``REGION_SIZE`` and ``MTU``,
then set ``GLOBAL_CTRL.enable`` and the port's ``CTRL.enable``. Read
``STATUS`` to see whether the enable was refused (bit 3) and when the link
is up (bit 1). The Specification derives the region size from the round
trip and the MTU.

Resets
------

Each clock domain has its own reset pin, asserted low and synchronized
inside the block. A reset of one domain alone leaves the others running.

.. list-table::
   :header-rows: 1

   * - Pin
     - Connect to
     - Effect of this reset alone
   * - ``core_rst_n``
     - Chip core reset
     - Clears the ports, the pool logic and the registers, and settings
       return to their reset values. Ingress ready and egress valid are low,
       accepted AXI4-Lite accesses end with SLVERR and receive words are
       dropped and counted. The pool contents are kept, but no port reads a
       line before writing it again.
   * - ``cfg_rst_n``
     - Configuration bus reset
     - Clears the AXI4-Lite slave only. An access already handed to the core
       is cancelled and its late answer discarded. The ports keep running.
   * - ``rx_rst_nN``
     - Reset of port N's receive PCS
     - Clears port N's receive side and its half of the receive crossing.
       Receive words are ignored, the core side empties the crossing and
       runs on, and a replay timeout follows if frames wait.

Hold each reset low for at least 16 cycles of its clock (of ``cfg_clk``
for ``cfg_rst_n``). At power-up use this sequence:

#. Start ``core_clk`` and the receive clocks with every reset asserted.
   Keep the clocks running while a reset is asserted, because the resets
   act synchronously inside the block and every clock gate is held open
   during reset.
#. Pulse ``cfg_sync`` while ``core_rst_n`` is low.
#. Release ``core_rst_n``, ``cfg_rst_n`` and ``rx_rst_n0`` to
   ``rx_rst_n3`` in any order.
#. Configure and enable the ports as above.

You can reset any domain alone at any time. After a core reset you must
configure and enable the ports again, and each port then runs link start
with the far end before it admits frames.

Test
----

The block has two modes, ``func`` and ``shift``. Hold ``test_mode`` and
``scan_en`` at 0 in operation. For shift, set both to 1 and clock
``scan_clk``, which then reaches every register through the clock muxes
at the root. ``test_mode`` also bypasses the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Pin
     - Width
     - Use
   * - ``scan_clk``
     - 1
     - Shift clock, 100 MHz
   * - ``scan_en``
     - 1
     - Shift enable
   * - ``test_mode``
     - 1
     - Static test select
   * - ``scan_in``, ``scan_out``
     - 20, 20
     - Bits 3:0 for the top, bits 4N+7:4N+4 for port N

There are 20 chains. The top's chain lengths below are those of run T4
and the partition's those of run P30, whose scan shift passes every chain.
The reset synchronizers' own flops (two in each partition, four at the top)
have an asynchronous reset and no scan twin, so they are on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Functional clock
     - Flops each
   * - ``scan_in[3:0]``
     - Top
     - ``core_clk`` and ``cfg_clk``, with a lockup latch at each change of clock, three in run T16
     - 5,462
   * - ``scan_in[4N+4]``
     - Partition N
     - ``rx_clkN``
     - 351
   * - ``scan_in[4N+7:4N+5]``
     - Partition N
     - ``core_clk``
     - 2,972, 2,973 and 2,972

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V
nominal. Power on the workload (four ports writing and replaying at line
rate) and with the ports up and idle, at TT on both routed netlists with
their parasitics (run T30 with P30, the idle-power check):

.. list-table::
   :header-rows: 1

   * - Mode
     - Standard cells
     - Macros
     - Total
   * - ``func``, full load
     - 158.0 mW
     - 50.6 mW
     - 208.6 mW
   * - ``func``, ports up and idle
     - 26.3 mW
     - 2.9 mW
     - 29.2 mW
   * - ``shift``
     - Not measured
     -
     -

The idle cells draw 16.7% of their full-load power against a limit of 18%.
Sign-off's power check gives 241.0 mW for the top on the same workload, of
which the pool macros and the partitions, which it counts as blocks, take
the share that its configuration states (run T30). Both figures will change
with the closure runs.

The static IR drop limit of 2% per rail is shared between the levels,
because their drops add. Drop in the package and bumps is outside it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Fed from
   * - ``bitonto_rrb``
     - 1.6%
     - 1.53% (run T30), 1.389% on the floorplan grid (run IR4)
     - The chip's bumps on M9
   * - ``rrb_port``
     - 0.4%
     - 0.22% on each rail (run P30)
     - Its M6 supply pins, from the top's grid

The top's grid assumes 16 um bumps with the ``VDD`` and ``VSS`` columns
alternating every 25 um, so that each rail has a column every 50 um, in
rows every 50 um and every 25 um over the macro row along the north edge,
where the pool draws about 2 W/mm². Each bump feeds every M9 strap of its
net under it. If your bump pitch is coarser, the top's share no longer
holds. The IR check of the top's floorplan grid loads it with 8 mW for
each pool macro and 25.4 mW for each partition, the partition's full-load
power in run P6. The partition's own sign-off measured 24.7 mW in run P30,
and the top's power check counts each copy at that figure.

Hand-off views
--------------

``make views`` builds the views of both levels from their final databases
into ``build/handoff/rrb_port`` and ``build/handoff/bitonto_rrb``, and
``make signoff`` builds them too. The partition's folder has been written
from the final database of run P30 (``make views-rrb_port``), and the
top's only from run T4 with the partition of run P6 (run V1). Each folder
holds:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout. The top's holds the partition's layout. The fakeram macros'
       cells are empty, because the kit ships no layout for them.
   * - ``LEVEL.lef``
     - Abstract for placement and routing, with pins, obstructions and
       supply pins
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model at SS, TT and FF
   * - ``LEVEL.v``
     - Netlist without fill and tap cells. The top's instantiates
       ``rrb_port``.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics. ASAP7 has one extraction rule set, so the three are the
       same extraction of the final database.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, with every reference pin resolved on the
       routed tree
   * - ``MANIFEST``
     - SHA-256 of each file

Each Liberty view is written in a session with one corner loaded. With
several corners loaded, the fast view gets the slow clock-to-output and
hides hold at the chip level. The views are written from the functional
constraints without their driving cells, because a driving cell on the
clock pin would be counted into every arc. Your own clock driver is then
timed as part of your netlist. The top's views are timed with the
partition's views from the same hand-off.

To time the block at the chip level, read its Liberty view and LEF, or read
its netlist with each level's SPEF (the partition's once for each of
``u_port0`` to ``u_port3``, with ``read_spef -path``) together with the
partition's Liberty view. ``make views-read`` reads both levels back in this
way, and the GDS in KLayout, and prints what the tools report.

Time the Liberty views with propagated clocks. With an ideal clock the
timer takes the block's own tree out of each arc, and the late
clock-to-output then falls below the early one (run T4: -149.5 ps late
against 312.7 ps early at ``egr0_valid``, SS). The top's Liberty view has
no arcs on the AXI4-Lite pins, because ``cfg_clk`` is generated inside the
block and the model does not carry it. Time the configuration bus from the
top's netlist, SPEF and SDC instead.

The report of arrivals at the regional gates is written by
``make clock-arrivals`` to ``build/flat/clock_arrivals_slow.rpt`` and
``clock_arrivals_fast.rpt``. For each corner it gives:

.. list-table::
   :header-rows: 1

   * - Section
     - Content
   * - Gates
     - The eight regional gates, the ``core_clk`` arrival at each gate's
       clock input and output, and the spread of the outputs against 40 ps
   * - Enables
     - The flop that drives each gate's enable, and the setup and hold
       slack into the gate
   * - Domains
     - Insertion and skew of ``core_clk``, ``cfg_clk`` and each receive
       clock, for the whole block and for each level, against their caps
       and 100 ps

The report fails, with a line that begins with ``FAIL``, when a figure
misses its limit.

Estimates
---------

The kit gives the fakeram macros one typical timing view and no layout.
The flow times them with that view at every corner and a 10% derate.
Sign-off's power and the IR checks count them at the plan's 8 mW and
2 mW, and the idle-power check takes their power from the typical view.
These figures are therefore estimates:

* every path into or out of a pool or descriptor macro at SS and FF, and
  each arc of the Liberty views that passes one,
* the hold buffers on the macro inputs, sized against the typical view,
* the macros' share of every power and IR figure above, and the
  partition's 25.4 mW (run P6) and 24.7 mW (run P30), which contain its
  own two macros,
* the top's clock arrivals at the macro clock pins, which count the
  macro's typical pin capacitance.

The top's clock insertion, skew, gate spread and power come from run T30
with the partition of run P30, and will change with the top's timing
closure. Pin
edges, layers and the bump plan are set by the floorplan scripts and will
not. The partition's pin coordinates move with its outline, which the
floorplan sizes from the synthesized area.
