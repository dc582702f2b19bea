C1: clock latency budget at both levels
=======================================

On the clock-tree databases of runs P9 and T6, flat clock arrivals at SS
put core_clk registers at 655.8 to 1,066.1 ps against the 595 ps cap. The
partition's regional gate hung two buffers down a tree that the tree
builder gave the pin's own net, and the top's delay chains lifted every
pair gate and local tree up to the partition's latency of 370 ps behind
its pin.

.. code-block:: text

   Regional gate u_clock/u_gate.u_icg/CLK     arrival   82.1 ps
   Regional gate u_clock/u_gate.u_icg/GCLK    arrival  129.3 ps
   core_clk  port         8834    342.5    369.9    405.0     62.5       925
   Round 3 column 0: partition pin 313.6, pair gate 439.7 (target 442.9), local registers 691.4 (target 683.5) ps
   FAIL core_clk insertion 1066.1 ps over 595 ps

In the partition the gate (now ICGx5) stands at the clock pin and is fed
straight from it, and the free registers hang on a buffer beside it. The
trees use SLVT BUFx12f buffers. The two synthesis gates on the free branch
get the same cell and are delayed up to the gated registers' mean, which
gives their port-driven enables the tree's latency back. At the top the
trunk is an H-tree of SLVT BUFx24 buffers at planned sites with a double
width and spacing rule, and every branch from the mux to a gate input is
346 um plus 61 um. The delay chains are gone. Each group of the top's
registers (a synthesis gate's, or those straight on a region's net) is
delayed at its root to one target, 260 ps behind the mean pair gate output,
which is the partition's own tree.

Figures at SS with 5% derates on placement parasitics, partition database
``build/rrb_port/9_cts.odb`` and top database ``build/bitonto_rrb/9_cts.odb``
of this run. The flat figures are from ``make clock-arrivals`` on netlists
and SPEF written from those databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - P9 and T6
     - C1
   * - Partition pin to regional gate input
     - 82.1 ps
     - 4.5 ps
   * - Partition pin to registers (own clock report)
     - 342.5 to 405.0 ps
     - 263.8 to 314.8 ps
   * - Partition skew at SS / FF
     - 62.5 / 48.3 ps
     - 51.1 / 35.9 ps
   * - Partition port registers from their mean (SS)
     - -33.3 to +26.6 ps
     - -28.7 to +19.8 ps
   * - Gate outputs, flat
     - 508.6 to 580.6 ps
     - 282.1 to 310.2 ps
   * - core_clk registers, flat
     - 655.8 to 1,066.1 ps
     - 527.1 to 590.1 ps
   * - core_clk with the bank macro pins, flat
     - 655.8 to 1,066.1 ps
     - 386.4 to 650.9 ps
   * - cfg_clk, flat
     - 701.7 to 712.5 ps
     - 544.6 to 552.3 ps
   * - Receive clocks, flat
     - 270.7 to 307.8 ps
     - 244.3 to 293.0 ps
   * - Hold buffers after the tree, partition (func, shift)
     - 4,316, 319
     - 3,276, 230
   * - Hold buffers after the tree, top (func, shift)
     - 24,444, 100
     - 23,487, 244
   * - Worst setup after repair, partition
     - -76.8 ps
     - -62.0 ps

``make clock-arrivals`` still fails at SS (insertion 650.9 ps, skew 264.5
ps) and at FF (skew 180.9 ps) on the eight bank macro clock pins alone. A
macro is hung on the nearest leaf of its region's tree, which lies 55 to
96 um away, and the buffer put beside each macro pin let the second macro
of a pair take the first one's buffer net as its leaf. The macros of pair 3
hang on a nested gate's group that the levelling does not reach. The
levelling added 793 delay buffers to the top, so the short regions are
still lifted to the partition's latency. The pair gate enables, the
routed trunk and sign-off were not run.
