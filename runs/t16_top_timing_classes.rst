T16: the top's worst timing classes at global route
====================================================

Run T16 takes the placed top of run T12 (``7_place.odb``, on the
clock-tree views of run P15) through scan stitching, the clock tree, the
shift hold repair and global route, with the stitching and constraints of
this branch. It stops before the repair on global-route parasitics, as T11
and T12 did, so every figure below is the flow's own timing at SS with 5%
derates before that repair. The stages were started one by one with the
commands that ``make`` runs, because placement was not rerun: the new slew
limit therefore acted in the tree stage's repair only, not in placement.
The T12 figures were read again on T12's own global-route database with
the flow's views and constraints.

Causes and fixes
----------------

The lockup latch between the cfg_clk and core_clk segments of the top's
first chain stood at the head of the core_clk order. That order starts at
the east end of the band, so the latch beside the AXI4-Lite slave drove
``u_pool_bus/u_column3/pr_slot[1]_reg/SI`` over 1,229 ps of unbuffered wire
(3.7 ns of slew), which the tree stage's repair left alone::

   scan_lockup0/Q (DLLx3_ASAP7_75t_SL)         84.7  1179.7
   u_pool_bus/u_column3/pr_slot[1]_reg/SI    1229.3  2409.0
   slack (VIOLATED)                                 -1414.7

The top's part of the stitching now splices the cfg_clk flops into the
core_clk order at the gap whose two flops lie nearest the ends of the
cfg_clk order (37.5 um of joins in T16), so a latch stands on each side
and drives a flop beside it. The partition's stitching is unchanged.

The register bus into ports 2 and 3 and the receive chains' outputs ran
over long nets that end only at partition pins. The partition's timing
views carry no slew limit on their pins, so repair saw no violation and
left ``csr_wdata`` to ``u_port3`` as one INVx4 driving 781 ps of wire
(2.3 ns of slew). Both constraint files now set the cells' 320 ps limit on
the whole design, and the tree stage's repair buffered 2,314 nets where it
had buffered 580.

The scan outputs had 444 ps in ``func`` (core chains) and 100 ps from the
rising edge (receive chains). Nothing samples a scan output in that mode,
so every one now gets 100 ps, the least that keeps the pin timed. A
receive chain ends on a latch that opens on the falling edge of its
receive clock, so its pin is now timed from that edge, which gives it a
whole period.

Results
-------

.. list-table::
   :header-rows: 1

   * - Class
     - T12
     - T16
   * - Lockup latch paths (worst of three in T16)
     - -1,414.7 ps
     - +148.9 ps
   * - Register bus into the ports (``csr_*``)
     - -295.5 ps (``u_port3/csr_addr[4]``)
     - +16.3 ps (``u_port3/csr_req``)
   * - Register bus answers into ``u_csr/response_rdata``
     - -106.9 ps
     - +13.2 ps
   * - Core chain scan outputs in ``func``
     - -269.4 ps (``scan_out[18]``)
     - +32.8 ps
   * - Receive chain scan outputs in ``func``
     - -405.4 ps (``scan_out[16]``)
     - +114.0 ps
   * - ``egr_ready`` into the partitions
     - -179.2 ps
     - -153.1 ps
   * - cfg_clk, AXI4-Lite read data
     - -30.6 ps
     - -13.7 ps
   * - Scan input ``scan_in[0]`` into its first flop in ``func``
     - not read
     - -189.7 ps
   * - Worst setup, total
     - -1,414.7 / -91,065 ps
     - -316.6 / -93,082 ps (``u_column3/pr_rdata[26]``, band)
   * - Hold at SS
     - -57.2 ps
     - -107.8 ps (``u_pair1/u_bank0/entry_row_q``)
   * - Hold buffers after the tree, func / shift
     - 17,047 / 1,682
     - 16,032 / 2,058
   * - Shift setup after its hold repair
     - -230.9 ps
     - -227.6 ps
   * - Global route overflow (M2 / M4 / M6)
     - 6,951 (1,790 / 2,939 / 1,935)
     - 8,542 (2,312 / 3,207 / 2,647)

The worst setup is now in the band (1,584 failing endpoints, mostly
``pr_rdata`` at the column registers and ``ing_data`` into the partitions),
where the overflow makes global-route timing pessimistic.

What stays open
---------------

* ``scan_in[0]`` now reaches the first flop of the core_clk order at the
  east end of the band, 550 um from the west pins, and misses its 444 ps
  ``func`` budget by 189.7 ps. The chain cut also ended the second chain
  inside the cfg_clk flops, so that chain ends on a third latch. Starting
  the core_clk order at its west end would close both and was not run.
* ``egr_ready`` loses 130 ps at SS to five hold buffers that the tree
  stage put on each pin. At FF the partition's view holds the pin 149 ps
  after its clock pin, while the top's mean register, from which the pin's
  minimum of 0 counts, leads the partition's registers there and trails
  them by about 70 ps at SS. The levelling delay buffers that hold the top's
  registers back are cells and scale more between corners than the
  trunk's wires that reach the partition pins. Without the hold buffers
  the pin would still miss by about 25 ps. The fix belongs at the
  boundary: the partition's minimum input delay on ``egr_ready`` (0 ps,
  not measured) can be set from this run so that its own hold repair
  covers the pin. This was not run.
* The AXI4-Lite read data path starts at ``u_clock_root/axi_core_rst_n_reg``,
  which is placed beside the clock root's reset register at the die centre,
  273 um from the slave at the west end. The path has one core period,
  since the register can change on any core edge. Placing the register at
  its consumer, or loading it only on the core edges aligned with cfg_clk
  with a two-cycle path and an assertion, was not done.
* In ``shift`` the receive chains of ports 2 and 3 miss setup at
  ``scan_out[12]`` and ``scan_out[16]`` (read on T12's tree database, -230.9
  ps). Their latch opens on the falling edge, half a period before the
  tester's 5 ns output delay begins, and the partition's clock-to-output of
  373 ps and 340 ps of wire from the east columns to the west pins do not
  fit in what remains. The shift hold buffers sit on the ingress data pins
  of the partitions, about two on each of the 1,060, because in this mode
  the partitions' clock pins trail the top's mean arrival by about 115 ps
  less than in ``func`` and the partition's view holds those pins about
  214 ps after its clock pin at FF.
* The slew repair added buffers in the band, and overflow rose from 6,951
  to 8,542. The hold at SS is in the bank pair's write entries.
* Nothing was repaired on global-route parasitics or routed in detail, and
  no sign-off check was run on these constraints. The port budget check on
  the falling-edge delays of the receive chain outputs has not been seen.
