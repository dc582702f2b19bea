P2 and P3: registered inputs of rrb_port
========================================

Run P2 took the RTL with every partition input registered through the same
flow as P1. Worst slack improved from -308.8 ps to -67.0 ps. The remaining
failures ran from the receive FIFO words and from counter events that were
decoded and added in one cycle:

.. code-block:: text

   worst slack max -66.99
   tns max -522.13
   Startpoint: u_rx/u_fifo.storage[0][63]_reg
   Endpoint: u_rx/word_nak_reg

Run P3 registered the counter events ahead of the counters and split the
receive word decode. The NAK path of cycle 0 was left as it was, since the
NAK budget has no spare cycle. The testbench's ``workload`` run measured 11
cycles from the NAK to the first replayed beat after the change.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells after synthesis
     - Utilization
   * - P1
     - -308.8
     - -122,254
     - 25,518
     - 53%
   * - P2
     - -67.0
     - -522
     - not recorded
     - 53%
   * - P3
     - +1.4
     - 0
     - 34,412
     - 52%

.. image:: rrb_port_place.png

The worst path of P3 starts at ``core_rst_n`` and ends at the replay
request register. Not checked in these runs: hold (no clock tree yet),
the slew of the scan-enable net (9,230 slew misses on SE pins, since the
flow does not buffer that net yet), and routing.
