T4: the top from placement to GDS and its first whole sign-off
==============================================================

Run T4 took ``bitonto_rrb`` from the RTL of commit ``c981001`` through
placement, scan stitching, the clock trunk and trees, routing and GDS, on
the partition's clock-tree views of run P6, and then ran ``signoff run
signoff/bitonto_rrb.toml`` with the partition's routed views and layout.

Placement and scan
------------------

Placement read -196.6 ps at SS, only on the ``scan_out`` ports in
functional mode, at 62% of the core with the macros. Stitching built four
chains of 5,462 flops on the top's registers, with one lockup latch where
the first chain passes from cfg_clk to core_clk, beside the sixteen
partition chains.

Clock trunk and trees
---------------------

The trunk was placed by ``flow/clock_trunk.tcl`` from the north-centre pin
to the four column taps, and ``flow/clock_balance.tcl`` then delayed each
pair gate and each column's local registers toward the partition's clock
latency from its views. Arrivals at SS after three rounds:

.. code-block:: text

   Trunk clock_trunk_band   output 145.2 ps
   Trunk clock_trunk_west   output 212.7 ps
   Trunk clock_tap0         output 273.8 ps
   Round 3 column 0: partition pin 314.8, pair gate 447.8 (target 444.4), local registers 693.6 (target 689.1) ps
   Round 3 column 1: partition pin 305.7, pair gate 441.9 (target 435.3), local registers 681.0 (target 680.0) ps
   Round 3 column 2: partition pin 307.4, pair gate 441.5 (target 437.0), local registers 684.5 (target 681.7) ps
   Round 3 column 3: partition pin 307.6, pair gate 432.7 (target 437.2), local registers 684.4 (target 681.9) ps

The top's own registers therefore sit about 690 ps down the tree, over the
595 ps cap, because the balance targets follow the partition's internal
latency of about 370 ps behind its pin. Repair after the tree added 2,113
buffers for slew and 20,151 hold buffers at 4,773 endpoints, most of them
on the receive and pool inputs of the partitions, whose hold budgets start
at the partition pin.

Global route
------------

The first global route lifted the clock tree's non-default rules one net
at a time while overflow remained, and reran its three congestion passes
after each: 14 rounds in 25 minutes. It was stopped, and the route stage
now takes the rules off beforehand. Global route then finished in 10
minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2303075        705532           30.63%             5 /  1 / 1555
   M4             2201124        841715           38.24%             6 /  1 / 18476
   M6             1871542        947890           50.65%             6 /  0 / 11568
   Total         13156759       4317020           32.81%            22 / 18 / 32771

At a layer adjustment of 0.05 the total is a quarter of the 129,933 of the
previous top route at 0.25. The overflow, summed over 60 x 30 um tiles,
sits at the die centre, from the band up over the banks:

.. code-block:: text

   y (um) \ x (um)   60   120   180   240   300   360   420
   240              238   153   447  2396   924   213    61
   210              317   510   625  3865  1067   445   324
   180              176   390   114  3475   144   205   169
   150               27    49     1  1718     4    21    54

The nets named there are the bank read data and the write broadcasts, as
in run T3. The pair channels themselves are not the cause.

Detailed route
--------------

The first detailed route ran out of memory (35.8 GB) at the start of its
second pass, beside a partition sign-off run, and lost its result. The
route stage was then restarted from the saved global route with one pass
(``ROUTE_RESUME=detail``, ``droute_end_iter 0``), which took 62 minutes
at 8 threads and left 66,495 markers, most of them spacing and bend rules
on M4 to M6 at the die centre. The final stage wrote the GDS, netlist and
SPEF in two minutes.

.. image:: bitonto_rrb_final.png

The picture shows the routed top: the partitions along the south edge, the
banks along the north, and the dense wiring of the crossbar between them.

Sign-off
--------

Checks across both levels on the final netlists and SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 20 chains (``make scan-shift-bitonto_rrb``)
     - passes (four top chains of 5,462 flops, sixteen partition chains);
       the cut chain fails as it must
   * - Regional gate arrivals at SS (``make clock-arrivals``)
     - gate outputs at 504.3 to 635.7 ps, 131.4 ps apart against 40
   * - core_clk insertion and skew at SS
     - 697.2 to 1,135.9 ps, skew 438.8 ps; the latest sinks are the
       pool bus's gated write registers at the die centre
   * - rx clocks at SS
     - 248.7 to 291.8 ps, skew 35.3 ps, within 350 and 100 ps
   * - cfg_clk at SS
     - 670.4 to 686.2 ps, within 710 ps
   * - Flat timing at SS, ``func`` (``make flat-timing``)
     - setup -413.3 ps, hold -115.7 ps
   * - Flat timing at SS, ``shift``
     - hold -852.3 ps
   * - Flat timing at FF
     - ``func``: setup -51.0 ps, hold -89.6 ps; ``shift``: hold -604.8 ps
   * - SLVT share of the top's final netlist
     - 1.5% of 86,056 cells
   * - Idle to full-load standard-cell power (``make idle-power``)
     - 12.6% (idle 19.6 mW, full load 155.9 mW of cells), under 18%

The flat timing of ``func`` mode first stopped on OpenSTA's warning 1010
for core_clk and the receive clocks, whose periods have no common
multiple. The paths it listed were the receive crossings, which the script
bounds by maximum delays, so the warning is now allowed in the boundary
search with that reason.

The first whole ``signoff run signoff/bitonto_rrb.toml`` was stopped by the
end of a working session after two hours, before its clock, constraint,
routing and record checks had reported. Gate-level simulation had failed
from random starts on the partition's own assertion ``a_one_return`` at
1 ns, before the reset had passed the clock root, so the partition's
assertions now start after a core reset held for eight edges (commit
``1b2abed``, netlist unchanged). Structure had listed four unread AXI
byte-offset bits and crossings the sixteen scan inputs into the
partitions, both now entered with their reasons.

The whole run was then repeated on the same databases with ``--record``.
It took 2 hours 33 minutes at 8 cores, and it wrote the top's row of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, design, structure, bench, coverage, equiv, gatesim,
       rtl, grid, placement, mutants, power, parasitics, corners,
       exceptions, sdc, crossings, ir, goals
     - pass
   * - slack
     - setup -413.2 ps at SS from ``u_pool_bus/write_data`` into the bank
       entries (4,589 endpoints); hold -97.5 ps at SS from the partitions'
       ``pw_data`` into the pool bus (831 endpoints); in ``shift``, output
       hold -572.1 ps on the partitions' ``scan_out`` and removal
       -177.0 ps on the core reset synchronizer
   * - clocks
     - core_clk mean arrival 824.1 ps and skew 435.7 ps at SS; port
       register skew 138.2 ps against 44.4 ps at
       ``u_pair0/u_bank0/macro_addr_q``; clock slew 157.0 ps at TT
       against 60 ps at 47 pins of the bank address registers
   * - electrical
     - slew up to 5.742 ns at SS on 3,348 pins, worst on the bank-pair
       gate enables; 6 pins over capacitance, up to 53.1 fF against 46.1
   * - routing
     - 172,935 rule markers, 86,390 of them shorts, at the crossbar
   * - drc
     - 23 rules with 44,338 markers on 292 of 1,456 windows, up to
       11,383 M4 bend markers
   * - lvs
     - 2,093 shorts
   * - macros
     - the partition's routed LEF differs from its clock-tree LEF, which
       the top was placed with, in 12 obstructions
   * - constrained
     - core_clk to rx_clkN crossings with no bound into each partition's
       ``scan_in[0]``, which starts its receive chain
   * - levels
     - the partition has no passing whole run

Most of the layout failures come from the unfinished detailed route over
the overflowing crossbar. The unbounded crossing arises because the top
times every ``scan_in`` port on core_clk while each partition's timing view
captures ``scan_in[0]`` on its receive clock. The top's ``scan_in[4N+4]``
is now timed on rx_clkN, as ``scan_out[4N+4]`` already was, and that
constraint has not yet been run at the top.
