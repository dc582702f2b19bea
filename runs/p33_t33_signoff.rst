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

T33: the top routed around the mended partition
-----------------------------------------------

T33 is ``make final-bitonto_rrb`` on commit ``342e70d`` at 8 threads, in a
build folder that held a copy of P32's partition. Its synthesis netlist is
T32's, whose inputs have the same checksums. The partition's abstract and
timing views were written from P32's final database, so placement, the
tree, repair and both routes ran on P32's views.

P33 replaced the partition in that folder ahead of the top's final stage.
Its LEF abstract is the same as P32's byte for byte, so the top's layout
stands unchanged around it. Its timing views differ from P32's by up to
15.8 ps at SS on the arcs of ``ing_data[156]`` and ``ing_bytes[4]``, whose
registers were delayed, 11.6 ps on ``core_clk``'s own entries, 2.0 ps on
``pr_rdata[221]`` and at most 1.4 ps elsewhere (0.06 ps for the median
pin). The final stage stopped at first, because P33's folder, copied over
P32's, lacks the top's own copy of the abstract
(``build/rrb_port/rrb_port.lef`` and its Liberty views, which
``flow/abstract.tcl`` writes from the same database as the routed views).
These were copied from P33's routed views, and the final stage was run by
hand with the command that ``make`` runs, on commit ``9d7490e``, whose
final stage is that of ``342e70d``. The final GDS therefore holds
P33's partition, and the top's sign-off reads P33's views. ``make
final-bitonto_rrb`` on a later commit rebuilds the top on P33's views from
its floorplan on.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing at SS)
     - T30
     - T32
     - T33
   * - Partition views
     - P30, routed
     - P32, tree
     - P32, routed
   * - Setup after placement
     - -127.2 ps
     - -127.0 ps
     - -116.4 ps
   * - Setup after the tree
     - -114.2 ps
     - -140.0 ps
     - -103.4 ps
   * - Hold buffers after the tree, func / shift
     - 4,738 / 28
     - 5,909 / 314
     - 5,594 / 21
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Setup, TNS and hold at global route
     - -240.8 ps, -23.4 ns, +9.0 ps
     - -233.2 ps, -12.9 ns, +18.2 ps
     - -200.7 ps, -9.8 ns, +10.0 ps
   * - Detailed route
     - 0 violations, 15 passes, 2 h 8 min, 33.3 GB
     - stopped
     - 0 violations, 16 passes, 2 h 8 min, 33.9 GB

The worst path after the tree is again the read return, into
``u_pool_bus/u_column0/pr_rdata[230]_reg``. With the routed views the
shift hold buffers fall back from 314 to 21.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 55595 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 1346 violations.
   [INFO DRT-0195] Start 15th guides tiles iteration.
       Completing 100% with 0 violations.
   [INFO DRT-0267] cpu time = 14:53:08, elapsed time = 02:07:44, memory = 25552.42 (MB), peak = 33917.22 (MB)
   Detailed route violations: 0

Sign-off groups on T33
----------------------

``signoff run signoff/bitonto_rrb.toml --only`` ran four groups side by
side on commit ``9d7490e``, each with its own ``--out``: timing at 4
cores, layout at 3, decks at 4, and logic with ``levels``, ``goals`` and
``gatesim`` at 2. P33's sign-off folder was copied into the build
folder, where ``levels`` reads it. The function group ran apart (below).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on T33
   * - ``size``, ``structure``, ``equiv``, ``rtl``, ``crossings``,
       ``gatesim`` (24 of 24)
     - pass
   * - ``placement``, ``macros``, ``grid``, ``routing``, ``lvs``,
       ``parasitics``, ``corners``, ``clocks``, ``sdc``, ``constrained``,
       ``exceptions``
     - pass
   * - ``drc``
     - open: 14 markers of M4.W.3 and M5.W.3 on the clock trunk (below)
   * - ``power``
     - passes: 242.5 mW at TT on the workload, each partition counted at
       P33's 25.0 mW
   * - ``ir``
     - passes at TT: 1.23% on VDD and 1.24% on VSS against 1.6%
   * - ``levels``
     - passes on P33's whole run; its pending row is removed
   * - ``slack``
     - open: setup -237.4 ps at SS in func (795 of 48,309 endpoints, 28.7
       ns in all), worst from ``u_pair0/u_bank1/out_valid_reg`` into
       ``u_pool_bus/u_column3/pr_rdata[35]_reg``, and -56.7 ps at TT;
       output setup -47.6 ps on ``scan_out[4]``; hold in func -17.4 ps at
       FF (257 endpoints) from ``u_port1/pw_data`` into
       ``u_pool_bus/u_column1/write_data``; hold in shift -39.8 ps at FF
       (327) from ``cfg_rst_n``; output hold -82.5 ps at FF in shift on
       ``scan_out[8]``
   * - ``electrical``
     - open: slew up to 0.531 ns against 0.32 ns on 131 pins at SS, worst
       at ``u_pair3/u_return/_1323_/C``. T30's worst, 1.48 ns on the
       partitions' ``csr_addr`` inputs, is gone with the tie cells
   * - ``goals``
     - fails only because a run with ``--only`` measures none of the
       goals' figures
   * - ``antenna``, ``frozen``
     - N/A

The function group is RTL and testbench only. On commit ``24f5d4d``,
``signoff run signoff/bitonto_rrb.toml --only design,bench,coverage,mutants
-j 6`` passed with 26 of 30 mutants caught, exactly the bar, and 18 of 20
in control logic. Two survivors were new: a descriptor bit lost on its way
from a write queue two deep into the macro (mutant 0), and ``buffer_sof``
stuck at 0 in ``head_lead`` (mutant 28). The run ``queued_descriptors``
(seed 25, commit ``78857bf``) catches mutant 0, and the same check on that
commit catches 27 of 30 (26 by the design's own runs) and 18 of 20, with
98.7% of lines and 98.2% of branches (Verification, Draw on the current
RTL). Mutant 28 still survives.

Project checks on T33
---------------------

``make flat-timing clock-arrivals idle-power`` on T33's and P33's final
databases:

.. code-block:: text

   mode   corner parasitics setup_wns   setup_tns  hold_wns    hold_tns  out_setup   out_hold   in_setup    in_hold result
   func   slow   spef         -237.9    -39460.8     -11.0      -125.4     -114.6      -11.0     -140.6       63.5 FAIL
   func   fast   spef           44.0         0.0     -22.5     -1987.9      235.3      -22.5       81.4       26.6 FAIL
   shift  slow   spef         3840.1         0.0     -27.0       -27.0     4250.4      108.3     3840.1       58.0 FAIL
   shift  fast   spef         4253.0         0.0     -58.6      -103.7     4517.5      -30.5     4253.0        1.0 FAIL

   Spread of the gate outputs 36.3 ps, limit 40 ps
   core_clk  all        57551    485.9    554.8    630.2    144.3      595
   core_clk  top        21707    543.0    589.8    630.2     87.2
   FAIL core_clk insertion 630.2 ps over 595 ps
   FAIL core_clk skew 144.3 ps over 100 ps
   IDLE POWER PASS: 16.5% of full load, limit 18%

.. list-table::
   :header-rows: 1

   * - Figure
     - T30
     - T33
   * - Flat setup and hold at SS, func
     - -278.8 ps, -62.3 ps
     - -237.9 ps, -11.0 ps
   * - Flat hold at FF, func and shift
     - -45.8 ps, -55.2 ps
     - -22.5 ps, -58.6 ps
   * - core_clk insertion and skew at SS
     - 656.0 ps, 153.1 ps
     - 630.2 ps, 144.3 ps
   * - Regional gate outputs at SS
     - 309.1 to 344.6 ps
     - 291.2 to 327.6 ps
   * - Idle power
     - 16.7%
     - 16.5%

The top is repaired last in its tree stage. Its timing, hold and slew
misses wait for an ECO stage on the routed top, which the project does
not have yet.

DRC on T33
----------

The decks group read 287 of the die's 1,431 windows in about an hour at
4 cores and gave a verdict. LVS passes. The deck fails on two rules that stock blocks do not
break:

.. code-block:: text

   fail rule/M4.W.3: 4 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (400.31, 110.80) ...
   fail rule/M5.W.3: 10 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (279.52, 146.20) ...
   note: 364610 markers lie in 19 rules that stock blocks break too, and are not judged

Every marker lies on a segment of the clock trunk in ``final.def``
(``clock_trunk_band_clk``, ``clock_trunk_west_clk``, ``clock_tap0_clk``,
``clock_tap1_clk`` and ``clock_tap3_clk``). These nets carry the
non-default rule ``clock_trunk`` of ``flow/clock_trunk.tcl``, which sets
twice the minimum width and spacing on every routing layer. The mend is a
rule with the default width and double spacing, or an odd multiple of the
width, judged at global route for the trunk's delay and then in the deck.
No run has tried it, so the flow is unchanged and the check stays open.
