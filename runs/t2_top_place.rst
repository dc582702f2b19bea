T2: the top placed with sized channels and in-place write entries
=================================================================

Two changes went into this run. The bank-pair channel was derived from
the pair's cell area at half density and widened from 32 um to 55.3 um,
within the width that the partition columns already give each pair, and
the macro halos became hard placement blockages. The banks kept their
write entries in place behind head and tail pointers instead of shifting
them, which removed a 2:1 mux from every entry bit.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - Cells after synthesis
     - 63,860
     - 48,564
   * - Logic cells (the size check's count)
     - 59,443
     - under 51,000
   * - Detailed placement
     - not finished after 21 min
     - finished in seconds
   * - Worst register-to-register slack inside the top
     - not reached
     - +63.3 ps
   * - Utilization of the core, macros included
     - not reached
     - 62%

The worst path inside the top runs from the AXI slave's reset register to
the pool bus's ``pr_rvalid`` register:

.. code-block:: text

   Startpoint: u_clock_root/axi_core_rst_n_reg
   Endpoint: u_pool_bus/pr_rvalid[3]_reg
             63.30   slack (MET)

The flow's own report still reads WNS -207.5 ps, because it times the
partition boundary with the partition's first abstract, written from the
first RTL and from a placed database without a clock tree (its clock
latency reads 4,595 ps). Re-timed with an abstract from the partition's
clock-tree database, every functional boundary path meets (``ingN_ready``
+303 ps, receive words +337 ps). The remaining failures were arcs from
``scan_in`` into the partitions' chains, which carry no data in functional
mode and are now cut by a false path with its reason in the SDC.

.. image:: bitonto_rrb_place.png

The picture shows placement density. The cells of the outer pairs (0 and
3) sit near the die centre, pulled there by the four write broadcasts, so
those channels are nearly empty while pairs 1 and 2 are at about half
density. Regions that fenced each pair into its channel made global
placement diverge (GPL-0302, GPL-0304). This departs from the floorplan
and is open. Not run: timing-driven global placement, the clock tree and
routing of the top.
