P16 and P17: the partition's clock across corners
=================================================

Runs P16 and P17 take the partition of run P15 to the open items of its
whole sign-off: port register skew at FF, one clock pin with 125.5 ps of
slew, static drop at the clock pin, pin slew, the ``scan_in[0]`` port
buffer and shift hold from the receive FIFO. P16 restarts from the scan
stitch stage (``make final-rrb_port``, eight threads), and P17 from the
clock tree in a build folder of its own.

Causes in P15
-------------

Port skew grew from 32 ps at SS to 51 ps at FF because the two halves of
the tree were built of different cells. The gated registers sit behind the
regional gate and a synthesis gate, both RVT ICGs, while the free branch
held only SLVT buffers and its delay chain. RVT slows more at SS than SLVT,
so the free registers, delayed to the gated mean at SS, came late at FF::

   port_skew/func/SS/core_clk  0.032389 ns, u_ingress/beat_data[218]_reg/CLK at 0.3093, mean 0.277
   port_skew/func/FF/core_clk  0.051148 ns, u_ingress/beat_data[218]_reg/CLK at 0.2271, mean 0.1759

The late ingress registers also drew hold buffers onto the ingress inputs
at FF (five on ``ing_data[169]``), which cost the 33.1 ps of setup at SS.

The clock slew of 125.5 ps was a register that the tree builder had left
on a branch net of eleven leaf buffers and 48 fF. The static drop of
0.412% sat on the free branch's ten BUFx12f delay cells, stacked in the
core's corner beside the clock pin. The shift hold misses ran from the
receive FIFO words into ``u_rx/word_echo_seq``, a path of one clock in
shift mode that the shift constraints cut only into the synchronizers'
first stages.

Changes
-------

* Every clock gate is moved to its SLVT cell before the tree is built.
* Registers left on a net of buffers are moved to the nearest of those
  buffers (38 in P16).
* The free branch is delayed by BUFx2 (SLVT) cells spaced 2 um apart
  along the row (6 in P16).
* Each ``scan_in`` gets a port buffer at the stitch.
* The route stage repairs slew with a 20 ps margin on global-route
  parasitics before it repairs timing.
* The shift constraints cut hold from the receive registers into the D
  pins of the core scan flops, which ``scan_en`` holds on SI, and flat
  timing restates that cut. They also keep the functional minimum input
  delays (30 ps on ``ing_*``, 10 ps on the register-fed inputs). At 0 ps
  the shift hold repair of P16's first tree put 1,041 buffers on the
  ingress inputs; with them it puts 363.
* Repair after the tree runs in a session of its own on the saved tree.
  In the tree's session ``repair_design`` stopped twice on a segmentation
  fault in ``dbModITerm::getModNet``, and on the saved tree it ran through.

P16 results
-----------

Global route had no overflow, with setup -35.5 ps before repair and
-18.4 ps after it, and hold +11.2 ps. The detailed route reached 0
markers. The whole sign-off (``signoff run --record``) passed 24 checks,
``ir`` and ``electrical`` among them, which fail only on their pending
rows:

.. code-block:: text

   ir drop/VDD 0.39457 % (at most 0.4), 2.76 mV at clock_free (1.836, 100.71)
   electrical slew/func/SS 0 pins over; worst u_egress/_24135_/B 0.296 ns (at most 0.32)
   electrical port_buffers 0 ports meet logic with no buffer or pad between
   clocks slew/func/TT 56.236 ps (at most 60), u_egress/incoming_entry[217]_reg/CLK
   clocks port_skew/func/FF/core_clk 0.040728 ns (at most 0.044444)
   clocks port_skew/func/SS/core_clk 0.05567 ns (at most 0.044444),
      u_egress/egr_data[247]_reg/CLK at 0.3088, mean 0.2531; 235 of 1847 port registers over
   setup/func/SS -0.005096 ns, csr_req to u_clock/settle_count[1]_reg/D; 6 of 18466 endpoints miss
   hold/func/FF -0.003272 ns, u_egress/fifo[15][227]_reg/QN to u_egress/fifo[10][228]_reg/SI

The port skew now fails at SS instead of FF, on the egress output
registers. On P16's tree their synthesis gate stood behind five delay
buffers that the tree builder had put in front of four gates of the
egress and ingress units, so that their registers came about 50 ps after
the rest (345 ps against a gated mean of 290 ps). The clock-tree stage now
moves each such gate up its chain, one buffer at a time, while its
registers stay more than 12 ps after the gated mean. On P16's tree that
took the core_clk spread from 91 to 51 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - P15
     - P16
   * - Hold buffers after the tree, func / shift
     - 2,623 / 391
     - 2,354 / 363
   * - Setup at SS after repair, global route
     - -21.5 ps
     - -18.4 ps
   * - Setup at SS, sign-off
     - -33.1 ps (19 endpoints)
     - -5.1 ps (6 endpoints)
   * - Hold, sign-off
     - -73.0 ps (shift, SS)
     - -3.3 ps (FF, one scan input)
   * - Port skew, worst corner
     - 51.1 ps (FF)
     - 55.7 ps (SS)
   * - Clock slew at TT
     - 125.5 ps (2 pins over)
     - 56.2 ps
   * - Static drop, VDD
     - 0.412%
     - 0.395%
   * - Pin slew at SS
     - 0.327 ns (12 pins over)
     - 0.296 ns

The routed-database ECO stage (``flow/eco.tcl``) was tried on P15's
routed database beside P16, on four threads. It repaired 30 cells on 76
nets, but its detailed route covered the whole die and stopped twice on a
pin without an access point on a net that it had not touched
(``DRT-1231`` on ``u_ingress/beat_data[236]_reg/D``, then on
``u_egress/incoming_entry[256]_reg/SI``), about 15 minutes an attempt. It
was stopped in its third attempt, and the stage stays off.

P17 results
-----------

P17 is P16 with the late synthesis gates moved up their chains (three
rounds, twelve moves), built from the clock tree on. Hold repair after the
tree needed 1,639 buffers in ``func`` (P16: 2,354) and 362 in ``shift``.
Global route had no overflow, and repair took setup from -62.6 to -0.6 ps
(TNS -0.6 ps) with hold +12.5 ps. The detailed route reached 0 markers in
seven passes.

The whole sign-off (``signoff run --record``) passes 26 checks. ``clocks``
fails only on its pending row, and ``slack`` stays open:

.. code-block:: text

   clocks port_skew/func/SS/core_clk 0.034838 ns (at most 0.044444), u_ingress/beat_data[219]_reg/CLK
   clocks port_skew/func/FF/core_clk 0.033605 ns (at most 0.044444)
   clocks slew/func/TT 55.285 ps (at most 60), u_egress/incoming_entry[262]_reg/CLK
   ir drop/VDD 0.39771 % (at most 0.4), 2.78 mV at clock_free (1.836, 100.71)
   setup/func/SS -0.013878 ns, u_rx/word_seq[6]_reg/QN to u_egress/egr_seq[1]_reg/D; 17 of 18466 endpoints miss
   hold/func/FF -0.004787 ns, u_egress/fifo[15][227]_reg/QN to u_egress/fifo[10][228]_reg/SI; 4 endpoints
   hold/func/SS -0.000191 ns, csr_addr[3] to u_csr/offset[1]_reg/D; 2 endpoints
   hold/shift/SS -0.004575 ns, csr_addr[3] to u_csr/offset[1]_reg/D; 14 endpoints

Port skew is now 34.8 ps at every corner, against 44.4 ps. The detailed
route took 13 ps of setup and up to 15 ps of hold from the repaired
global route. The shift misses end on D pins, which ``scan_en`` never
selects in shift mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - P15
     - P16
     - P17
   * - Hold buffers after the tree, func / shift
     - 2,623 / 391
     - 2,354 / 363
     - 1,639 / 362
   * - Setup at SS after repair, global route
     - -21.5 ps
     - -18.4 ps
     - -0.6 ps
   * - Setup at SS, sign-off
     - -33.1 ps (19 endpoints)
     - -5.1 ps (6)
     - -13.9 ps (17)
   * - Hold, sign-off
     - -73.0 ps (shift, SS)
     - -3.3 ps (FF)
     - -4.8 ps (FF)
   * - Port skew, worst corner
     - 51.1 ps (FF)
     - 55.7 ps (SS)
     - 34.8 ps (SS)
   * - Static drop, VDD
     - 0.412%
     - 0.395%
     - 0.398%

The static drop passes with 0.01 points to spare. It sits at the free
branch's BUFx12f beside the clock pin in the core's corner, the part of
the grid farthest from the supply pins, and has not been moved.

P18 to P20
----------

P18 is P17 with the shift hold cut at every scan flop's D pin and 15 ps
margins in the route stage's repair. Its sign-off (``slack``, ``clocks``,
``ir`` and ``electrical`` only) read setup -9.2 ps, hold -6.2 ps at FF on
the ingress inputs, a static drop of 0.40029% at ``clock_free`` and clock
slew of 62.7 ps at TT. The slew sat on a leaf that also drove both
descriptor macros' 25 fF clock pins (79 ps at SS). Each macro pin now has
a buffer of its own beside its leaf's, and the free branch's buffer stands
6 um from the gate.

P19 is the flow of P18 on the RTL with ``CATCH_LEAD`` at 23 lines, built
from synthesis (35,239 cells). P20 is P19's placement with the macro
buffers and the moved free buffer, from the clock tree on. The repair on
global-route parasitics reached +1.4 ps of setup and +12.7 ps of hold.
P20's whole sign-off (``signoff run --record``) passes 26 checks and
meets setup at every corner (+3.2 ps):

.. code-block:: text

   hold/func/FF  -0.006532 ns, ing_data[253] to u_ingress/beat_data[253]_reg/D; 62 endpoints
   hold/shift/FF -0.009412 ns, ing_data[253] to u_ingress/beat_data[253]_reg/D; 110 endpoints
   port_skew/func/SS/core_clk 0.046904 ns (at most 0.044444), u_csr/offset[1]_reg/CLK; 23 of 1847 over

The first form of the D-pin cut also cut hold at the inputs, which the
early sign-off rejects (``constrained``: 590 ports timed for setup with
hold cut). The cut now starts at registers. P20 was built with the first
form, so its shift hold repair left the inputs alone, and its sign-off
ran with the second.

.. list-table::
   :header-rows: 1

   * - Figure
     - P17
     - P20
   * - Hold buffers after the tree, func / shift
     - 1,639 / 362
     - not read / 0
   * - Setup at SS, sign-off
     - -13.9 ps (17 endpoints)
     - +3.2 ps
   * - Hold, sign-off
     - -4.8 ps (FF)
     - -9.4 ps (FF, shift)
   * - Port skew, worst corner
     - 34.8 ps (SS)
     - 46.9 ps (SS)

The scan shift through all four chains of P17's final netlist passes
(``scripts/scan_shift.sh``), which shows every scan flop taking SI while
``scan_en`` is high. It was not rerun on P20.
