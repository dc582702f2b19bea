P33 and T33: the partition signed off, and the top routed around it
==================================================================

P32 laid out the partition on the mended RTL and missed its whole
sign-off by 3.4 ps of setup at SS on one endpoint and 0.5 ps of core_clk
port skew. P33 closes both in the ECO stage. T33 routes the top around the
partition and runs the top's sign-off on it.

P33: clock delay buffers in the ECO stage
-----------------------------------------

The ECO stage's second pass already delays the clock of a register that
is still short of setup after repair, where the register's own paths have
room. In P32 it did nothing, for two reasons. The estimate after repair
read the path into ``u_replay/fetch_request_reg`` at +0.1 ps, so the
register was not short, and the extraction after routing then read
-5.4 ps. The room test also compared the slacks, which OpenSTA gives in
picoseconds here, with a limit in seconds.

.. code-block:: text

   P32, second pass, after repair on estimated wires
         3* |       0 |       1 |        0 |      0 |     1 |    +0.0% |    0.119 | ... | u_replay/fetch_request_reg/D
   Clock delay buffers: 0
   P32, after the route, extracted
   u_replay/fetch_request_reg/D (SDFHx1_ASAP7_75t_L) 1076.94 1082.35   -5.42 (VIOLATED)

The port skew miss was one ingress register whose leaf came early:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.044915 ns (at most 0.044444), u_ingress/beat_data[156]_reg/CLK at 0.2042, mean 0.2491

Commit ``c40649e`` changes the second pass:

- A register within 8 ps of setup gets a buffer, which covers the gap
  between the estimate and the extraction seen in P32.
- Slacks are converted to seconds before the room test. The setup room on
  the register's outputs stays at 30 ps, and the hold room on its inputs
  is 15 ps, since a ``BUFx2`` adds about 8 ps at FF.
- A port register that arrives more than 5% of the period less 8 ps
  ahead of the port registers' mean at SS gets a buffer too. Port
  registers are the flops that a path from an input port ends on or a
  path to an output port starts from (1,911 here, as in sign-off).
- Each timing query's paths are read before the next query, because a new
  query frees them. A first try crashed when the loop met its second
  candidate.

P33 is P32's routed database run through that stage, the final stage and
the views (``make final-rrb_port abstract-final-rrb_port`` in P32's build
folder), then ``signoff run signoff/rrb_port.toml --record``. The first
pass is the same as P32's and again needed a second session for the
blocked pin on ``net6401``. The nets of P32's two blocked pins in the
second pass were noted ahead of it, as in P32.

.. code-block:: text

   Setup 0.1 ps at u_replay/fetch_request_reg, setup out 65.1 ps, hold in 19.3 ps
   Port registers on core_clk: 1911, mean clock arrival 260.1 ps, limit 44.4 ps
   Port register u_ingress/beat_bytes[4]_reg at 219.8 ps, 40.3 ps early, setup out 593.2 ps, hold in 37.1 ps
   Port register u_ingress/beat_data[156]_reg at 218.6 ps, 41.4 ps early, setup out 586.8 ps, hold in 34.8 ps
   Clock delay buffers: 3
   ECO detailed route: 0 markers after 5 steps in 25.3 minutes
   u_replay/fetch_request_reg/D (SDFHx1_ASAP7_75t_L) 1091.48 1081.44   10.04 (MET)

The whole sign-off passes:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 176 s
   PASS  clocks       13 of 13 items passed, 1780 s
   PASS  mutants      2 of 2 items passed, 2058 s
         note: survivor 97 (control): rtl/rrb_port_retry.sv:251: u_retry.walk_flight_n[1] stuck at 0 ...
   figures: ... power_mw=24.999 period_ns=0.88889 setup_slack_ns=0.006127 hold_slack_ns=0.003625 ...
   SIGNOFF PASS rrb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS)
     - P32
     - P33
   * - Setup
     - -3.4 ps, ``u_replay/fetch_request_reg``
     - +6.1 ps, ``ing_valid`` to ``u_ingress/beat_data[35]_reg``
   * - Hold
     - +3.6 ps
     - +3.6 ps
   * - core_clk port skew
     - 44.9 ps, ``u_ingress/beat_data[156]_reg``
     - 31.3 ps, ``u_probe/probe_request_reg``
   * - ECO cells changed, first / second pass
     - 83 / 75
     - 83 / 78
   * - Power at TT on the workload
     - 24.995 mW
     - 24.999 mW

The sign-off ran on commit ``24f5d4d`` with the partition's pending rows
for slack, clocks and record removed. Its figures are now the partition's
rows in ``signoff.csv``, and the top counts each partition at 25.0 mW.
The partition's abstract is the same as P32's, and its timing views differ
at the pins of the two delayed ingress registers.
