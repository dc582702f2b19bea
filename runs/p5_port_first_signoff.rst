P5: the routed partition and its first whole sign-off run
=========================================================

Run P5 took ``rrb_port`` from the RTL of commit ``c0d98da`` through scan
stitching, the clock tree, global and detailed routing, fill and GDS, and
then ran ``signoff run signoff/rrb_port.toml`` on the result. Global route
left no overflow on M2 to M6, and detailed routing reached zero violations
in its fifth iteration after about 45 minutes at 8 threads.

.. code-block:: text

   Global route overflow markers: 0
   worst slack max -687.27
   worst slack min -3.21
   Detailed route violations: 0
   Total wire length = 293035 um.

The clock report on the extracted final database (``make clock-report-rrb_port
CLOCK_STAGE=final``):

.. code-block:: text

   clock     from        sinks   min_ps  mean_ps   max_ps  skew_ps   buffers
   core_clk  port         8830    233.2    251.4    327.6     94.4      1613   (SS)
   rx_clk    port          353    112.6    114.4    115.1      2.5        82   (SS)
   core_clk  port         8830    130.5    142.3    196.0     65.4      1613   (FF)

The four scan chains (351 flops on rx_clk and 2,942 to 2,943 on core_clk)
shifted through the final netlist, and the cut-chain case failed chain 1
as it must. SLVT was 17.9% of 40,951 cells.

Sign-off found these classes of failure:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst figure
     - Cause
     - Action
   * - crossings
     - 29 receive crossings unlisted
     - Synthesis names the write pointer and handshake registers after
       the synchronizers' inputs and merges the top Gray bits with the
       binary ones, so the entries matched nothing
     - Entries renamed; structure and crossings pass on the P5 database
   * - structure
     - 49 unread input bits
     - Byte offset of ``csr_addr``, ``csr_wdata[31:16]``, and receive
       word bits that no type defines
     - Listed with reasons
   * - gatesim
     - every run of the synthesized and final netlists fails from a random or all-ones start
     - The pool's assertions in the partition's testbench judged the
       return bus before the registered reset from the clock root had
       reached it. Reproduced on the RTL alone.
     - Assertions wait for the first reset
   * - rtl
     - 5,821 of 9,147 registers differ
     - The egress FIFO stores four fields that are written only with
       constants. Synthesis removes those bits, the RTL keeps them with a
       free start value, and the difference spreads through the gate
       enable to every gated register
     - Open; the FIFO is to keep only the fields that vary
   * - slack
     - setup -637.5 ps (SS, ``func``), hold -209.2 ps (SS, ``shift``)
     - ``scan_in[0]`` in functional mode through a chain of hold buffers,
       and the receive synchronizers timed on one scan clock in shift mode
     - Open
   * - clocks
     - port skew 52.5 ps against 44.4 ps
     - ``u_egress/incoming_beat`` registers late on the tree
     - Open
   * - electrical
     - 23 pins at up to 0.343 ns slew against 0.32 ns; ``scan_in[0]``
       without a port buffer
     - Long nets in the egress FIFO read path
     - Open

Placement, grid, macros, routing, antenna, equivalence, parasitics,
corners, power (25.3 mW), IR, DRC and LVS passed their items.
