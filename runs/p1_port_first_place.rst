P1: first placement of rrb_port
===============================

The first complete RTL of the partition was synthesized (25,518 instances,
6,535 flops, 24.3% SLVT), placed on a 121.8 x 99.9 um floorplan at 52%
starting utilization and repaired at SS. It missed the period by a third.

.. code-block:: text

   worst slack max -308.78
   tns max -122253.70

   Startpoint: ing_valid (input port clocked by core_clk)
   Endpoint: u_replay/fetch_request_reg
    550.00  550.00 v input external delay
     90.84  673.46 ^ u_ingress/_4711_/Y (NAND2x2_ASAP7_75t_SL)
     ...     (21 cells through u_ingress, u_retry and u_replay)
     17.24 1147.12 v u_replay/_3582_/Y (AOI221x1_ASAP7_75t_SL)
           -308.78   slack (VIOLATED)

Register-to-register paths inside the partition were within 1 ps of the
period. Of the 712 failing endpoints, nearly all started at input pins:
``ing_valid`` with its 550 ps budget ran through admission, the retry
state and the replay request in one cycle, and ``rx_data``, the receive
FIFO words and ``csr_wdata`` fed decode logic directly.

The fix is in the RTL, not the flow: every partition input enters a
register first (ingress through a skid register, so that ``ing_ready``
stays a flop output), and ``egr_ready`` only selects between prepared
registers. Run P2 records the result.
