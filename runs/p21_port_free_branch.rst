P21 to P24: the partition's free branch, hold at FF and the macro clocks
========================================================================

Runs P21 to P24 take the partition of run P20 to the two items its whole
sign-off left open: port register skew at SS and hold at FF on the input
pins. Each restarts from P20's scan stitch database with the RTL of
commit `628cdf9` (``CATCH_LEAD`` of 23 lines), runs the clock-tree,
repair and shift-hold stages by hand and then ``make final-rrb_port`` at
eight threads.

Causes in P20
-------------

Both misses came from the free branch, which clocks the ingress input
register, ``ing_ready``, the register bus request register and the
regional gate's settle counter. The clock-tree stage delays that branch
until its registers reach the gated registers' mean, on placement
estimates. On the routed database its 322 port registers came 29.7 ps
later against the gated ones than the estimate had them:

.. code-block:: text

   P20 final, SS, arrival against the mean of the 1,847 core_clk port registers
   group                     registers   mean      max
   u_csr gate (register bus)     23     +47.1    +47.4
   free branch                  322     +21.7    +37.1
   regional gate, direct        931      -8.0    +11.7

The register bus gate sits on the free branch behind eight single
buffers that the tree builder added to balance it as a macro sink. Its
registers (``u_csr/offset``, ``u_csr/request_data``) failed port skew at
SS (46.9 ps against 44.4 ps). The late free registers also failed hold
from ``ing_data`` at FF, where the ingress input register's leaf hangs
at the far end of a 58 fF branch net with 15 leaves (76 ps from the
branch buffer to the leaf output at FF).

Changes
-------

* P21: the free branch is delayed to 20 ps ahead of the gated mean, and
  a late gate on the free branch is moved up the chain of single buffers
  in front of it (two for the register bus gate).
* P22: the registers at the end of ``ing_valid``'s deepest cone (the
  ``u_clock`` settle counter, ``gate_enable`` and ``ing_ready``) get one
  or two BUFx2 delay cells on their own leaves, back to the gated mean.
  In P21 they missed setup by up to 15.8 ps at global route, because
  ``ing_valid``'s input budget counts from the gated mean.
* P23: the route stage repairs hold with a 30 ps margin in place of
  15 ps. From P21's global route to its sign-off, hold on the input pins
  lost 23 ps at FF.
* P24: each descriptor macro's clock buffer is fed one level above the
  leaf. Fed beside the leaf buffer, the macro clocked about 60 ps after
  its registers, and its read data into ``u_replay/fetch_request``
  missed setup by 2.8 ps at SS in P22.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Port skew SS / FF (ps)
     - Setup SS (ps)
     - Hold FF func / shift (ps)
     - Global route setup / hold after repair (ps)
     - Hold buffers (tree, shift, route)
   * - P20
     - 46.9 / pass
     - +3.2
     - -6.5 / -9.4
     - +1.4 / +12.7
     - 1,606 / 362 / 4
   * - P21
     - 21.6 / pass
     - +1.6
     - -4.9 / -7.8
     - -15.5 / +15.1
     - 1,410 / not read / 1
   * - P22
     - 22.6 / 21.2
     - -2.8
     - -7.2 / -9.8
     - -4.4 / +15.1
     - 1,402 / 271 / not read
   * - P23
     - 19.4 / 21.3
     - -1.9
     - -3.2 / -5.9
     - -4.4 / +25.7
     - 1,402 / 271 / 36
   * - P24
     - 23.8 / 21.9
     - +11.6
     - pass / -0.9
     - -0.9 / +30.3
     - 1,296 / 283 / 29

P21 and P24 were read with ``signoff run --only slack,clocks``, P22 and
P23 with the whole sign-off. In P22 and P23 every check but ``slack``
passed (``clocks`` failed in P22 only on its pending row, which is
removed). In P23 the 30 ps margin left hold at +25.7 ps after repair at
global route, and the input pins still lost 29 ps of it by sign-off. In
P24 the macro feed moved the read into ``fetch_request`` off the worst
list, setup is +11.6 ps at SS, and one shift path misses hold by 0.9 ps
at FF (``scan_in[1]`` into ``u_egress/fifo[4][82]_reg/SI``). The
partition's own clock report on P22's final database passes: core_clk
skew 56.8 ps at SS and 37.3 ps at FF, insertion at most 207.9 ps. Static
drop fell to 0.202% (VDD) and 0.239% (VSS), because the free branch has
four delay cells in place of five. The remaining hold misses in P21 and
P22 run from ``pr_rdata`` into ``u_egress/incoming_entry``, whose leaf is
again at the end of a long branch net (50 ps at FF).

ECO on P24 (runs E2 and E3)
---------------------------

The ECO stage (``flow/eco.tcl``, record E1) ran on P24's routed
database. E2 repaired hold on the func constraints alone: it changed 8
cells on 16 nets, and its detailed route reached 0 markers after 5 steps
in 30.5 minutes, with 210 of 39,559 untouched nets routed again. Its whole
sign-off passed 27 checks with setup +11.4 ps at SS and failed only on
``slack``:

.. code-block:: text

   FAIL  slack  44 of 45 items passed
         fail hold/shift/FF: -0.001095 ns (at least 0), scan_in[1] to u_egress/fifo[4][82]_reg/SI;
              1 of 10657 endpoints miss

The func constraints hold ``scan_en`` at 0, so the ECO never timed that
path in its repair. Freeing ``scan_en`` for the repair found the same
seven endpoints, because func timing already checks the SI pins, so that
run was stopped. The miss is the difference between the modes: shift
times that path 6.5 ps worse than func. E3 repairs hold with a 10 ps
margin. It added 67 hold buffers (68 cells on 136 nets), and its route
reached 0 markers after 6 steps in 29.5 minutes, with 358 of 39,499
untouched nets routed again. A 15 ps margin, run beside it, added 441
buffers and routed in 29.5 minutes too, and was not signed off.

E3's whole sign-off (``signoff run --record``) passes:

.. code-block:: text

   PASS  slack  45 of 45 items passed
   setup/func/SS 0.011409 ns (at least 0), ing_valid to u_clock/settle_count[1]_reg/D
   hold/func/FF 0.00731 ns (at least 0), pr_rdata[208] to u_egress/incoming_entry[227]_reg/D
   hold/shift/FF 0.00438 ns (at least 0), pr_rdata[208] to u_egress/incoming_entry[227]_reg/D
   port_skew/func/SS/core_clk 0.023737 ns (at most 0.044444)
   drop/VDD 0.199 % (at most 0.4)
   SIGNOFF PASS rrb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan shift (``make scan-shift-rrb_port``) passes all four chains of
E3's final netlist.

A test run of the stage on P23's routed database stopped on a pin
without an access point (``u_egress/fifo[3][124]_reg/SE``, DRT-1231). The
stage now takes the wires off that pin's net and starts the route again.
On P23 that second attempt reached 0 markers after 3 steps in 33.7
minutes.

Not done
--------

The long branch nets themselves are the tree builder's, and no run has
rebuilt them. The free-branch lead of 20 ps is set from P20's routed
figures and has been checked on P21 to P24 only. The ECO's first route
step still visits the whole die. Flat timing, the gate-arrival report and
the partition's views for the top were not run on E3, and the top was not
rebuilt on its views.
