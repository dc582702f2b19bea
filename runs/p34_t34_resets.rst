P34 and T34: both levels laid out with the timeout, stop and reset mends
=========================================================================

Commit ``4ce4151`` changes both levels. In the partition, the replay
timeout's pointer to the next frame to leave steps only on that frame's
last beat, a stop drops a probe held in the egress skid register, and the
logic takes the core reset from a register of its own one edge after
``ing_ready``. At the top, each partition receives its core reset one edge
earlier, and the AXI4-Lite handshakes and the register file take their
resets so that no handshake is high while the logic behind it is in reset.
P34 lays out the partition from an empty build folder, and T34 lays out the
top around it.

P34: the partition
------------------

P34 is ``make final-rrb_port abstract-final-rrb_port`` from an empty build
folder on commit ``4ce4151`` with ``THREADS=4 ROUTE_THREADS=4``, so that
it fitted in memory beside the top's detailed route. The mends add 224
cells after synthesis (36,544 to 36,768), 13 flops and 7.0 um2 of cells,
and the outline stays at 124.416 x 102.060 um.

.. code-block:: text

   Mapping buffers removed: 2743, kept at pins: 304
   Cells 34025, flops 9331, cell area with scan 5627.8 um2, macro area 702.2 um2
   Die 124.416 x 102.060 um

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - P32
     - P34
   * - Setup after the tree (SS)
     - +0.5 ps
     - -1.7 ps (a clock gate enable in ``u_egress``)
   * - Hold buffers after the tree, func / shift
     - 2,129 / 322
     - 1,332 / 325
   * - Global route, before and after repair
     - -29.9 ps, then -11.3 ps, and 32 hold buffers
     - -37.0 ps, then -3.5 ps, and 38 hold buffers
   * - Detailed route
     - 0 violations in 43 minutes, peak 19.5 GB (8 threads)
     - 0 violations in 1 h 12 min, peak 15.7 GB (4 threads)
   * - ECO stage, first pass
     - 0 markers after 5 steps
     - 153 hold buffers, 0 markers after 5 steps in 44.1 minutes
   * - ECO stage, second pass
     - 0 markers after 6 steps in 27.3 minutes
     - 1 clock delay buffer and 142 hold buffers, 0 markers after 4 steps in 36.0 minutes
   * - After the ECO stage, extracted
     - -5.4 ps of setup
     - setup +9.8 ps at SS, hold +6.7 ps at FF

The ECO stage's second pass was stopped once, when memory ran short
beside the top's detailed route, and ``make`` deleted the first pass's
database with the failed target. The stage ran again from its first pass,
with the same markers and figures in that pass.

The final netlist of the first try failed the sign-off's ``structure`` and
``equiv`` checks: two fighting drivers and a loop on ``egr_seq[0]`` and
``egr_seq[1]``, and nine registers that read them. The retry logic now
reads ``egr_seq``, and the output buffer on each of these two pins left the
port's name on the internal net, which ``write_verilog`` then joined to the
port. The layout was right (``lvs`` passed). Commit ``3ca1857`` renames
such a net in the final stage, and the final stage and the views ran again
on that commit.

.. code-block:: text

   fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": egr_seq[0], egr_seq[1]
   Renamed net egr_seq[0] to egr_seq[0]_internal
   Renamed net egr_seq[1] to egr_seq[1]_internal

The whole ``signoff run signoff/rrb_port.toml --record`` on commit
``0868037`` passes all 28 checks. Its first try, on the netlist of the
first final stage, failed ``structure`` and ``equiv`` (above). Its second
try failed ``gatesim`` in all 24 runs from random starts, on a check of the
top's register file, whose core reset now passes three registers that
power up at random. Commit ``0868037`` makes that check wait for four
edges of reset, as the partition's and the pool's checks do, and the
netlist is unchanged.

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 1942 s
         fail synth/test=workload,seed=1: fails from seed2: %Error: rrb_csr.sv:209: Assertion failed in rrb_tb.dut.u_csr: register answer from port 1000 while port 0010 was addressed
   PASS  gatesim      24 of 24 items passed, 2170 s
   SIGNOFF PASS rrb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P33
     - P34
   * - Setup at SS, worst path
     - +6.1 ps
     - +8.5 ps (``ing_valid`` to ``u_ingress/beat_data[235]_reg``)
   * - Hold, worst corner
     - +3.6 ps
     - +6.7 ps at FF
   * - core_clk port skew at SS
     - 31.3 ps
     - 25.3 ps
   * - Power on the workload run
     - 25.0 mW
     - 24.5 mW
   * - Coverage, lines and branches (design runs alone)
     - 99.2%, 98.9% (99.0%, 98.3%)
     - 99.2%, 98.9% (98.9%, 98.1%)
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 97 as before)


T34: the top
------------

T34 is ``make route-bitonto_rrb`` on commit ``4ce4151`` at 8 threads, in
a build folder that held a copy of P33's partition, with ``make -o`` on
the partition's abstract, so that the top was synthesized, placed and
routed on P33's routed views while P34 was built. P34 then replaced the
partition in that folder, and the final stage ran on commit ``3ca1857``
(``make final-bitonto_rrb`` with ``-o`` on the partition's abstract and
GDS), so the final GDS holds P34's partition and the sign-off reads P34's
views.

P34's abstract differs from P33's in one place. The obstruction on M1 to
M6 and the threshold layers ends at x = 124.067 um instead of 123.617 um,
0.35 um short of the east edge, because P34 has shapes further east.
T34 was routed against P33's obstruction.

In T34's routed DEF, 32 top-level wire and via segments on M2 to M5 lie
in the 0.45 um strip that P34's obstruction adds, all at the north-east
corner of ports 0, 1 and 2, where the ``csr_rdata`` nets and two nets of
``u_csr`` reach the partition's pins. The top was not routed again against
P34's abstract. The sign-off's ``lvs`` check finds five shorts there, all
in port 0, where top wires of ``csr_rdata`` reach into P34's new shapes:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 706 s
         fail shorts: 5 shorts: csr_rdata[22] to net15381, csr_rdata[15] to net15395, csr_rdata[10] to net15383 to net15387 to u_csr/_264_, csr_rdata[9] to net15371, csr_rdata[3] to net15391

The top must be routed again on P34's abstract. ``make final-bitonto_rrb``
places and routes the top on the views of the partition that it builds,
which no run has done on this RTL yet.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing at SS)
     - T33
     - T34
   * - Setup after placement
     - -116.4 ps
     - -107.7 ps
   * - Setup after the tree
     - -103.4 ps
     - -93.5 ps
   * - Hold buffers after the tree, func / shift
     - 5,594 / 21
     - 5,906 / 20
   * - Global route overflow
     - 0
     - 0
   * - Setup, TNS and hold at global route
     - -200.7 ps, -9.8 ns, +10.0 ps
     - -181.6 ps, -14.7 ns, +4.9 ps
   * - Detailed route
     - 0 violations, 16 passes, 2 h 8 min, 33.9 GB
     - 2 violations after 64 passes, 3 h 58 min, 40.1 GB

The detailed route ran beside the partition's route and ECO stage and
reached 18 violations by its 15th pass, then stayed between 5 and 29,
mostly spacing and short markers on the clock trunk's wide wires. It
ended at the pass limit with two metal spacing markers:

.. code-block:: text

   [INFO DRT-0195] Start 63rd stubborn tiles iteration.
       Completing 100% with 2 violations.
   [INFO DRT-0267] cpu time = 20:53:38, elapsed time = 03:57:35, memory = 26647.91 (MB), peak = 40052.81 (MB)
   srcs: net:VDD net:clock_trunk_west_clk, on M4 at (149.577, 146.082)
   srcs: inst:u_pair1/u_bank1/u_sram.u_macro net:net15352, on M2 at (226.355, 217.962)

Sign-off groups on T34
----------------------

``signoff run signoff/bitonto_rrb.toml --only`` ran the timing (4 cores),
layout (3), decks (4) and logic (2) checks side by side on commit
``3ca1857``, each with its own ``--out``, and ``levels`` and ``goals``
after P34's sign-off on commit ``0868037``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on T34
   * - ``size``, ``structure``, ``equiv``, ``rtl``, ``crossings``,
       ``gatesim`` (24 of 24)
     - pass
   * - ``placement``, ``grid``, ``power`` (242 mW), ``ir`` (1.29% on VDD
       and 1.40% on VSS at TT), ``parasitics``, ``corners``, ``sdc``,
       ``constrained``, ``exceptions``, ``levels``
     - pass
   * - ``slack``
     - fail: setup -217.8 ps at SS in ``func`` on 720 endpoints (35.0 ns in
       all), the read return into ``u_pool_bus/u_column0/pr_rdata[73]_reg``;
       hold -47.9 ps at FF in both modes, from ``u_port1/pw_data[37]`` into
       ``u_pool_bus/u_column1/write_data[37]_reg``; output hold on
       ``scan_out[8]`` -144.5 ps at FF in ``shift``
   * - ``electrical``
     - fail: slew up to 0.453 ns on 130 pins at SS
   * - ``macros``
     - fail: the partition's LEF differs from the one the top was routed
       with in 12 obstructions
   * - ``lvs``
     - fail: 5 shorts in port 0 (above)
   * - ``routing``
     - fail: the two markers that the detailed route left
   * - ``clocks``
     - fail: core_clk port skew 57.3 ps at SS on ``u_clock_root/cfg_phase_reg``
       against 44.4 ps, and clock slew 63.5 ps at TT on 4 clock pins
       against 60 ps (T33 passed)
   * - ``drc``
     - fail, on 287 of the die's 1,431 windows: 18 markers of M4.W.3, 4 of
       M5.W.3 and 2 of M7.W.3, the even-multiple width rules that the clock
       trunk's non-default rule breaks (14 on T33); 361,962 markers in 21
       rules that stock blocks break too are not judged
   * - ``goals``
     - error: it reads figures that only a whole run measures

Project checks on the final netlists of T34 and P34 (``make flat-timing
clock-arrivals idle-power``):

.. list-table::
   :header-rows: 1

   * - Check
     - T33
     - T34
   * - Flat setup and hold, ``func`` at SS
     - -237.9 ps, -11.0 ps
     - -218.2 ps, -48.0 ps
   * - Flat hold, ``func`` at FF and ``shift`` at FF
     - -22.5 ps, -58.6 ps
     - -53.6 ps, -90.5 ps
   * - Across the boundary, setup at SS (partitions to top, top to partitions)
     - -114.6 ps, -140.6 ps
     - -60.3 ps, -140.2 ps
   * - Regional gate outputs at SS
     - 291.2 to 327.6 ps (36.3 ps apart)
     - 290.6 to 345.2 ps (54.5 ps apart, over 40 ps)
   * - core_clk insertion and skew at SS
     - 630.2 ps, 144.3 ps
     - 662.6 ps, 180.5 ps
   * - Idle power against full load
     - 16.5%
     - 16.7% (idle 26.2 mW, full load 156.4 mW of cells)

The hold misses into the pool columns' ``write_data`` registers grew,
and the bank pairs' gates now arrive later than the partitions' (302.5 to
345.2 ps against 290.6 to 331.8 ps). T34's tree and its repair were built
on P33's views, and the top was not rebuilt on P34's own views. The paths
behind these figures were not read further.

