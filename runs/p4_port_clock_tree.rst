P4: scan chains and the clock tree of rrb_port
==============================================

The partition's four chains were first stitched by placement (one rx_clk
chain of 351 flops, three core_clk chains of about 2,943). After the clock
tree, hold repair of the shift paths failed: consecutive flops of a chain
sat on different clock leaves, so skew added to every scan input's hold
requirement.

.. code-block:: text

   hold endpoints failing: 7,536, worst -79 ps
   [ERROR RSZ-0060] ... hold buffers at the cap (7,800), -55 ps left

The chains were stitched again after the tree, ordered by clock leaf
(flops of one leaf buffer in a row, leaves visited in bands by location).

.. list-table::
   :header-rows: 1

   * - Order
     - Hold endpoints failing before repair
     - Hold buffers
     - Chain wire (um)
   * - By placement
     - 7,536 (-79 ps)
     - over 7,800, stopped at the cap
     - 18,046
   * - By clock leaf
     - 1,561 (-66.6 ps)
     - 2,403, repaired to +10 ps
     - 44,916

The clock report on the tree database:

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk insertion
     - core_clk skew
     - rx_clk insertion
     - rx_clk skew
     - Regional gate output
   * - SS
     - 334 to 388 ps
     - 54.2 ps
     - 151 to 184 ps
     - 33.7 ps
     - 121.6 ps
   * - FF
     - 192 to 234 ps
     - 41.6 ps
     - 90 to 106 ps
     - 15.9 ps
     - 70.8 ps

Setup after the tree and repair was -22.3 ps at SS, on a synthesis clock
gate enable in the ingress. Global route on M1 to M6 ended with no
overflow (371,210 um of wire). The scan shift simulation passes on the
new chain order; the cut-chain check was not repeated on it. Not reached:
detailed routing, the GDS and a whole signoff run.
