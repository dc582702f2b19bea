S1: retimed scan chain ends and shift-mode crossings
====================================================

Run S1 took ``rrb_port`` from the placed database of run P9 through scan
stitching and the clock tree (``9_cts``) with the stitching and shift
constraints of commits ``b8f8c6b`` and ``5b824a6``. Nothing was routed.
Figures are at SS with placement parasitics, as the tree stage reports
them, unless a corner is named.

Cause
-----

In shift mode scan_clk reaches the receive registers through the clock
root's receive mux and the partition's short receive tree, and the core
registers through the trunk and the core tree. The port budgets count from
the mean arrival of the registers, which the core tree sets. The receive
chain ended on a flop of the receive tree, so ``scan_out[0]`` changed ahead
of that reference. In the partition the gap is about 200 ps and at the top
about 950 ps (T4: rx_clk at the pin of ``u_port0`` at 207.6 ps, the
reference register at 1,160.9 ps)::

    Startpoint: u_port0 (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: scan_out[4] (output port clocked by scan_clk)
                                           -0.5721   slack (VIOLATED)

Buffering that path cannot close it at the partition, because the top
shifts the two trees apart again. The shift hold repair of run P9 spent most
of its 319 buffers elsewhere, though. Read on the P9 tree before repair,
23 of the 24 failing hold endpoints were first stages of the core_clk
synchronizers behind the receive FIFO (worst -221.5 ps at SS, -140.7 ps at
FF), and ``scan_out[0]`` was the 24th (-24.8 ps)::

    -221.5 u_rx/u_fifo.u_read_ack_sync.stage1_reg/D <- u_rx/u_fifo.read_ack_reg/QN
    -215.9 u_rx/u_drop_sync.stage1[2]_reg/D <- u_rx/drop_gray[2]_reg/QN

These are crossings between unrelated clocks in ``func``. In ``shift``,
scan_en holds every scan flop on SI (SDFHx1 captures SI while SE is 1), so
a first stage never captures its D input in that mode.

The top's removal failure has the same shape. The shift constraints time
``core_rst_n`` from the mean arrival, while the core reset synchronizer
sits on the clock root's local tree at 1,392.0 ps (-177.0 ps at SS in T4).
In shift mode test_mode hands the pin straight to the registered reset, so
the synchronizer's stages are not read.

Fix
---

* Stitching ends every chain that is not on core_clk with a DLLx1 lockup
  latch on its last flop's clock, ahead of the scan_out buffer. In the
  partition that is the receive chain. The top's chains end on core_clk and
  get none, and the lockup latch where its first chain passes from cfg_clk
  to core_clk stays.
* The partition's ``scan_out[0]`` gets the tester's 5 ns in ``shift``
  without the 500 ps wire allowance, because it now changes on the falling
  edge and the top's receive clock pins lead its core tree by more than the
  wire.
* The partition's shift constraints drop hold from the receive registers to
  the core_clk synchronizers' first stages. Setup stays timed.
* The top's shift constraints drop removal from ``core_rst_n`` and
  ``cfg_rst_n`` to the two reset synchronizers' stages. The pins keep their
  budget through the bypass.
* The scan shift testbench samples ``scan_out`` 1 ns before the end of the
  cycle, where a tester strobes, so a latch adds no bit to a chain.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - P9
     - S1
   * - Chains (flops)
     - 351 receive, 3 x 2,944 core
     - the same, and one lockup latch
   * - Shift hold before its repair, SS and FF
     - -221.5 ps and -140.7 ps, 24 endpoints
     - +13.6 ps, no failing endpoint at either corner
   * - Shift hold buffers
     - 319
     - 0
   * - Shift hold at ``scan_out[0]``, SS and FF
     - -24.8 ps before repair
     - +4,875.3 ps and +4,924.6 ps
   * - Shift setup at ``scan_out[0]``, SS and FF
     - +4,485.4 ps at SS
     - +90.6 ps and +38.0 ps
   * - Functional hold buffers after the tree
     - 4,316
     - 4,230
   * - Functional setup after the tree
     - -76.8 ps (``ing_valid``)
     - -75.6 ps (``ing_valid``); ``scan_out[0]`` -60.8 ps

The top's shift constraints were read on the routed T4 database and its
SPEF, with the partition views of P6, in an OpenROAD session of their own.
The removal check at the core reset synchronizer read -174.1 ps there with
the old constraints (sign-off had -177.0 ps), and with the new ones no
removal path remains, while recovery keeps +4,699.4 ps. The hold of
``core_reset_n_q`` from ``core_rst_n`` through the bypass (-90.0 ps) is
left to the top's shift hold repair.

Shifting through the four chains of a netlist written from ``9_cts.odb``
(``scripts/scan_shift.sh``) passed, and the same netlist with the receive
chain cut 200 flops after ``scan_in[0]`` failed on chain 0 alone. With
the testbench's old strobe at the falling edge, chain 0 of the uncut
netlist failed one bit late, as the latch had not yet opened. No final
netlist exists for this run, so ``make scan-shift-rrb_port`` was not run.

Exceptions inside scan_clk
--------------------------

Both new cuts lie inside one clock in shift mode, so each rests on a
check. The receive crossings' first stages are scan flops on the core
chains (``reports/scan_chains.rpt`` lists all 23), and the scan shift above
moves patterns through every one of them, which shows that they take their
scan input in this mode. For the reset synchronizers, the shift
constraints were read on the T4 database with test_mode held at 1, and
``report_checks -from`` the output of each stage found no path from either
``u_core_reset_sync.stage2`` or the two ``u_cfg_reset_sync`` stages, so the
stages that the removal cut covers reach no register beyond the synchronizer
in this mode.

Later commits give ``scan_out[0]`` of the partition and ``scan_out[4N+4]``
of the top the whole period in ``func``, allow the latch in the partition's
sign-off configuration, and restate the receive crossing cut in flat timing.
On the T4 and P6 databases, flat shift hold at SS went from -852.3 ps to
-486.7 ps with that restatement, the rest being the unlatched chain ends of
those older netlists.

Open items
----------

The shift setup margin of ``scan_out[0]`` is thin at FF, where the core
tree leads the receive tree by only about 140 ps, and routing may take some
of it. The top
was not rebuilt on the new partition, so its ``scan_out`` hold with the
latch is not measured. No sign-off check was run.
