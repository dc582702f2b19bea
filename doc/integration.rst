Integration
===========

Bitonto-RRB is delivered as a hard block, ``bitonto_rrb``, that contains
four placed instances of the port partition ``rrb_port`` and the shared
pool. You place it once for each group of four 200G ports. This page gives
what you need to place, clock, reset, power and configure it. The pins and
registers themselves are given in Interface.

Outline and pins
----------------

The outline is a rectangle of 552.96 x 255.96 um, as the floorplan of the
first routed top builds it. The final DEF and GDS give it exactly. Port N's partition lies in column N,
counted from the west, with its bank pair at the north edge above it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - North, above column N
     - ``ingN_*``
     - 4 x 265
   * - North, centre
     - ``core_clk``, ``cfg_sync``, ``core_rst_n``
     - 3
   * - South, below column N
     - ``egrN_*``, ``rxN_*``, ``rx_clkN``, ``rx_rst_nN``
     - 4 x 362
   * - West
     - ``axi_*``, ``cfg_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 150
   * - East
     - None
     - 0

Place the switch core's stream sources for port N north of column N and
the port's MAC and receive PCS south of it. The block routes on M1 to M7,
and M8 and M9 carry only its power grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source at the chip
     - Frequency
     - Insertion inside the block
   * - ``core_clk``
     - Chip clock trunk, tap at the block's north edge centre
     - 1.125 GHz
     - At most 595 ps
   * - ``cfg_clk``
     - Internal, ``core_clk`` divided by two
     - 562.5 MHz
     - At most 710 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - Receive PCS of each port
     - 937.5 MHz ±100 ppm
     - At most 350 ps
   * - ``scan_clk``
     - Chip test controller, shift only
     - 100 MHz
     -

The ``core_clk`` cap matches that of the neighbouring packet buffer and
MACs, so you can balance the block against them without padding. Inside the
block ``core_clk`` reaches eight regional gates, whose outputs arrive within
40 ps of each other. The receive clocks are asynchronous to each other and
to ``core_clk``. The block is timed with each clock pin driven by a
``BUFx8_ASAP7_75t_R``, so give it a driver at least as strong.

``cfg_clk`` is not a pin. Its phase is set by ``cfg_sync``, which the
chip's clock controller launches on ``core_clk`` (400 ps input budget). The
divided clock rises on the core edge that samples ``cfg_sync`` high and on
every second edge after it. Its phase is undefined until the first pulse,
and no reset changes it. Pulse ``cfg_sync`` at least once before the
first AXI4-Lite access. A later pulse in the same phase changes nothing,
and a pulse in the other phase moves ``cfg_clk`` by one core cycle, so send
it from the controller that also times the configuration bus.

Configuration bus
-----------------

Drive the AXI4-Lite pins from the chip's configuration bus clock, which
must have the phase that ``cfg_sync`` sets. Inputs and outputs each have
880 ps on ``cfg_clk``, half its period. The slave takes one access at a
time and answers within 16 ``cfg_clk`` cycles while the core is out of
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
inside the block.

.. list-table::
   :header-rows: 1

   * - Pin
     - Connect to
     - Effect of this reset alone
   * - ``core_rst_n``
     - Chip core reset
     - Clears the ports, pool logic and registers. Settings return to
       their reset values.
   * - ``cfg_rst_n``
     - Configuration bus reset
     - Clears the AXI4-Lite slave only. The ports keep running.
   * - ``rx_rst_nN``
     - Reset of port N's receive PCS
     - Port N ignores receive words. Its transmit side runs on, and a
       replay timeout follows if frames wait.

At power-up use this sequence:

#. Start ``core_clk`` and the receive clocks with every reset asserted.
   Keep the clocks running while a reset is asserted, because the resets
   act synchronously inside the block.
#. Pulse ``cfg_sync``.
#. Release ``core_rst_n``, ``cfg_rst_n`` and ``rx_rst_n0`` to
   ``rx_rst_n3`` in any order.
#. Configure and enable the ports as above.

You can reset any domain alone at any time. After a core reset you must
configure and enable the ports again, and each port then runs link start
with the far end before it admits frames.

Test
----

The block has two modes, ``func`` and ``shift``. Hold ``test_mode`` at 1
for shift and at 0 in operation. With ``test_mode`` at 1, ``scan_clk``
clocks every register and the reset synchronizers are bypassed.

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

Scan inputs and outputs each have 5 ns on ``scan_clk``.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid runs on
M5 to M9 at the top level and is fed from the chip's bumps. Place one 16 um
source pad per rail every 50 um, and every 25 um over the macro row along
the north edge, where the pool draws most of the current.

The static IR drop limit of 2% per rail is shared as 1.6% in the top's grid
and 0.4% in each partition's, measured from the bumps. Drop in the package
and bumps is outside this budget. The top's check loads the grid with the
pool macros at 8 mW each, the descriptor macros at 2 mW each and each
partition's own full-load power. The README gives the full-load and idle
power.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the routed databases.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Layout for chip assembly
   * - LEF
     - Abstract for chip placement and routing
   * - Liberty
     - Timing model at SS and FF
   * - Verilog netlist
     - Gate-level simulation and equivalence
   * - SPEF
     - Parasitics for chip-level timing
   * - SDC
     - The block's constraints by mode, with ``cfg_clk`` and the port
       budgets

The hand-off also holds a report of the ``core_clk`` arrivals at the
regional gates.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - Gate
     - Instance of each of the eight regional gates
   * - Arrival SS, FF
     - Arrival at the gate output, from the ``core_clk`` pin
   * - Spread
     - Latest less earliest over the eight gates, at most 40 ps
   * - Domain insertion and skew
     - For ``core_clk``, ``cfg_clk`` and each receive clock, against their
       caps and a skew of at most 100 ps

Use the arrivals to check that the chip's trunk tap and the block's trunk
together meet your own insertion budget.
