Run V1: hand-off views of runs P6 and T4 read back
==================================================

``make views`` was run on copies of the routed databases of runs P6
(partition) and T4 (top), with the constraints of this commit, and each
level's views were then read back as chip integration would read them
(``make views-read``). The clock-arrivals report, which now also times the
enable path into each regional gate, was run on the same databases at SS
and FF. Neither level is signed off, so the figures below describe the
hand-off of these two runs, not a release.

Views
-----

The partition's LEF and Liberty are the routed views that
``flow/abstract.tcl`` writes for the top's sign-off. The top's are written
by ``flow/views.tcl``, one OpenROAD session a corner with the partition's
hand-off views. Each top session took about 6 minutes and 3.7 GB, and the
whole top hand-off 21 minutes. The clock-to-output of a register-driven
output falls from corner to corner as it must, so no view carries the slow
corner's arcs:

.. list-table::
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - ``rrb_port``, ``core_clk`` to ``egr_valid`` (rise, smallest load)
     - 551.5 ps
     - 406.4 ps
     - 324.8 ps
   * - ``bitonto_rrb``, ``core_clk`` to ``egr0_valid``
     - 928.0 ps
     - 707.0 ps
     - 582.3 ps

Reading the views back
----------------------

Both levels' netlists linked without a missing cell, and no instance input
is open. The unannotated drivers are the unused outputs (open flop outputs
and the like). The clock-arrivals run on the same SPEF files found that
all 4,289 unannotated drivers of the flat design drive no load.

.. code-block:: text

   read_views: linked build/handoff/bitonto_rrb/bitonto_rrb.v
   Found 1381 unannotated drivers.
   Found 0 partially unannotated drivers.
   Open instance pins: 0 inputs , 1377 outputs
   Warning: There are 3 input ports missing set_input_delay.
     cfg_rst_n
     core_rst_n
     scan_clk

The reset pins are bounded by ``set_max_delay`` instead, and ``scan_clk``
clocks nothing in ``func`` mode. The LEF, Liberty and netlist of each level
carry the same pins, and the LEF and GDS have the same outline.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rrb_port``
     - ``bitonto_rrb``
   * - Signal pins in LEF, Liberty and netlist
     - 1,262 in each, Liberty adds ``VDD`` and ``VSS``
     - 2,661 in each, Liberty adds ``VDD`` and ``VSS``
   * - LEF and GDS outline
     - 124.416 x 102.060 um
     - 552.960 x 255.960 um
   * - GDS top cell and blocks
     - ``rrb_port``, 2 empty ``fakeram7_256x32``
     - ``bitonto_rrb``, 4 ``rrb_port``, 8 empty ``fakeram7_256x256``
   * - Netlist and SS SPEF, worst setup
     - -75.2 ps, ``ing_data[185]`` to ``u_ingress/beat_data[185]_reg``
     - -413.2 ps, ``u_pool_bus/write_data[850]_reg`` to
       ``u_pair0/u_bank1/entry_data_q[1874]_reg``
   * - Netlist and SS SPEF, worst hold
     - -10.9 ps at ``ing_sof``
     - -97.5 ps, ``u_port0`` ``pw_data[58]`` to
       ``u_pool_bus/write_data[58]_reg``

The top, timed from its netlist and SPEF with the partition's Liberty
view, gives exactly the setup and hold of run T4's sign-off (-413.2 and
-97.5 ps at SS). The partition's hold at ``ing_sof`` equals run P6's. Its
setup is no longer run P6's -641.8 ps from ``scan_in[0]``, because the
constraints of this commit time that input on ``rx_clk``.

Two faults of the Liberty views showed only when they were timed in a chip
netlist. With ideal clocks, OpenSTA takes the block's own tree out of each
arc, and the late clock-to-output of ``egr0_valid`` came out at -149.5 ps
against 312.7 ps early. With propagated clocks the arc is 924.3 ps late and
923.3 ps early, which is the block's T4 insertion plus the register, so the
read script and the Integration page now time the views with propagated
clocks. The top's Liberty view also has no arcs on the AXI4-Lite pins
(41 outputs unconstrained), because ``cfg_clk`` is generated inside the
block. The configuration bus must be timed from the netlist.

Gate-arrival report
-------------------

``make clock-arrivals`` on both routed netlists with their parasitics,
runs T4 and P6. Both corners fail on the gate spread and on ``core_clk``
insertion and skew. The enable paths meet setup and hold at both corners,
with the least setup slack at bank pair 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Regional gate outputs
     - 40 ps apart
     - 504.3 to 635.7 ps, 131.4 ps apart
     - 335.5 to 408.5 ps, 73.0 ps apart
   * - Enable setup slack, worst gate
     - 0 ps
     - 102.5 ps (bank pair 0)
     - 453.5 ps (bank pair 0)
   * - Enable hold slack, worst gate
     - 0 ps
     - 429.6 ps (bank pair 1)
     - 228.5 ps (bank pair 1)
   * - ``core_clk`` insertion, skew
     - 595 ps, 100 ps
     - 1,135.9 ps, 438.8 ps
     - 705.8 ps, 279.2 ps
   * - ``cfg_clk`` insertion, skew
     - 710 ps, 100 ps
     - 686.2 ps, 15.8 ps
     - 427.7 ps, 5.6 ps
   * - ``rx_clk0`` to ``rx_clk3`` insertion, skew
     - 350 ps, 100 ps
     - 291.8 ps, 35.3 ps
     - 159.5 ps, 17.9 ps

The enable check was seen to fail once. ``make clock-arrivals-enable-fails``
puts 24 ``BUFx2_ASAP7_75t_R`` between bank pair 2's enable flop and its
gate, and the report then stops with a nonzero exit:

.. code-block:: text

   FAIL bank pair 2 enable setup slack -524.5 ps at u_pair2/u_gate.u_icg
   CLOCK ARRIVALS FAIL: slow, 4 findings
   PASS: the clock report rejected a delayed gate enable

Partition views of run P31
--------------------------

``make views-rrb_port views-read-rrb_port`` on commit ``f6e8278`` wrote
the partition's hand-off folder from run P31's final database and read it
back without rebuilding any stage. The netlist linked with no open input
pin (195 open outputs, 272 unannotated drivers, all of them unused
outputs), and the only input port without an input delay is ``rx_rst_n``,
which the constraints bound with ``set_max_delay``. The chip netlist
linked the block's LEF and slow Liberty, and the GDS reads back with one
top cell of 123.552 x 101.520 um holding the two ``fakeram7_256x32``
macros. The top's views were not written, since the top has no final
database after T4.

Not checked
-----------

The views were not built by ``make signoff`` from a clean checkout, since
the routed databases of this commit do not exist yet. The SPEF in the
hand-off is the flow's own extraction, which uses the kit's rules without
the via resistances that sign-off's extraction sets. Power in ``shift``
mode was not measured. The top's LEF was not used to place the block in a
chip floorplan.
