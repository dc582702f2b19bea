Runs
====

This folder keeps the table of implementation runs and a short record of
each run that decided something. Databases, logs and full reports stay in
the build folder and are rebuilt by ``make``; the excerpts below are copied
from the reports that the runs wrote. The pictures are
generated files: ``flow/image.tcl`` draws each level at the end of
placement, and ``make runs-pictures`` reduces them with ImageMagick. The
picture of ``rrb_port`` comes from run P3 and that of ``bitonto_rrb`` from
run T2.

Table of runs
-------------

Slack figures are at the SS corner (0.63 V, 100 C) with 5% derates and
27 ps of setup uncertainty, on placed databases with ideal clocks and
estimated wire parasitics. Hold, overflow and DRC are reported once the
clock tree and routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - rrb_port
     - placement
     - -308.8
     - -122,254
     - not run
     - not run
     - not run
     - 4,404 (synthesis)
     - `p1_port_first_place <p1_port_first_place.rst>`_
   * - P2
     - rrb_port
     - placement
     - -67.0
     - -522
     - not run
     - not run
     - not run
     - 6,359
     - `p2_port_input_registers <p2_port_input_registers.rst>`_
   * - P3
     - rrb_port
     - placement
     - +1.4
     - 0
     - not run
     - not run
     - not run
     - 6,352
     - `p2_port_input_registers <p2_port_input_registers.rst>`_
   * - T1
     - bitonto_rrb
     - global placement
     - -1,020 (unrepaired)
     - not read
     - not run
     - not run
     - not run
     - 32,200 (synthesis)
     - `t1_top_first_place <t1_top_first_place.rst>`_
   * - P4
     - rrb_port
     - global route
     - -22.3 (after tree, SS)
     - not read
     - +10.0
     - 0
     - not run
     - 6,352 (placed)
     - `p4_port_clock_tree <p4_port_clock_tree.rst>`_
   * - T2
     - bitonto_rrb
     - placement
     - +63.3 (inside the top)
     - not read
     - not run
     - not run
     - not run
     - 84,125 (placed, macros included)
     - `t2_top_place <t2_top_place.rst>`_
   * - M1
     - protocol models
     - model check
     -
     -
     -
     -
     -
     -
     - `m1_caught_frame_lead <m1_caught_frame_lead.rst>`_
