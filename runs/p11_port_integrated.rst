P11 to P15: the partition with the closure changes together
=============================================================

Runs P11 to P15 build the partition from synthesis on one flow that holds
the closure changes of runs S1, C1, P10 and the rtl check: the receive
chain's lockup latch, the regional gate at the clock pin, per-pass route
markers, synthesis without flops in memory read ports, and the ingress
input register left ungated. Each run is a ``make final-rrb_port`` in the
main build folder on eight threads.

P11: the free branch and the pad band
-------------------------------------

The first clock-tree stage stopped on a dummy load of the tree, whose
output has no net (``invalid command name "NULL"``). With that fixed, the
tree put the registers on the ungated branch well ahead of the gated ones::

   Free registers 196.2 ps, gated registers 307.4 ps (late arrivals)
   u_clock/settle_count[1]_reg/D ... -144.29 (VIOLATED)

Those registers take the ingress, register bus and enable pins, whose
budgets count from the mean arrival. The clock-tree stage now delays the
free branch at its root to the gated registers' mean, which took 8
buffers and brought it to 303.7 ps against 307.3 ps.

The route stage then repaired setup on global-route parasitics from
-36.7 to -26.1 ps, and after it the padding of the cells under the north
pins moved cells by up to 24.5 um (HPWL +5%), which left -142.5 ps before
the detailed route. The worst path ran from ``ing_data[208]`` through six
hold buffers. The padding has since been taken out again (run P10), and
the run was stopped.

P12: minimum input delays
-------------------------

Every partition input had a minimum input delay of 0 against the mean
arrival, so hold repair at FF put up to six buffers on each ingress input
under the north pins. The constraints now give ``ing_*`` 30 ps and the
register-fed pool, register bus, enable and reset inputs 10 ps, derived in
the specification (Port budgets, Minimum delays). P12 was stopped during
the first detailed route pass to take up the RTL fixes of the lossy_link
faults, so its figures end there.

P13: the fixed RTL
------------------

P13 is P12 on the RTL with the three faults fixed (38,219 cells after
synthesis).

.. list-table::
   :header-rows: 1

   * - Figure
     - P9
     - P12
     - P13
   * - Hold buffers after the tree, func / shift
     - 4,316 / 319
     - 2,162 / 539
     - 2,341 / 124
   * - Cells within 7 um of the north edge, of them hold buffers
     - 5,522, 2,188
     - not read
     - 5,088, 1,425
   * - Utilization of that band
     - 83.3%
     - not read
     - 73.5%
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Setup at SS before and after repair on global-route parasitics
     - -72.3 / -72.0 ps
     - -37.0 / -26.3 ps
     - -38.6 / -25.5 ps
   * - Hold at SS after that repair
     - +12.1 ps
     - +11.3 ps
     - +12.4 ps
   * - Setup TNS after that repair
     - -337 ps
     - -125 ps
     - -53 ps
   * - Detailed route markers after passes 0 and 1
     - 19,819 and 5,151
     - 3,553 at 30% of pass 0
     - 16,470 and 2,560

After pass 1 of P13 the markers are M3 spacing (491), M2 eolKeepOut (618)
and M2 recheck (239), about half of P9's count at the same point.

The clock gates of the ingress
------------------------------

All three runs were synthesized with a selection on ``clockgate`` that was
meant to leave only the 263 registers loaded from ``ing_valid`` ungated.
The pass skips every module that a selection covers only in part, so the
ingress unit lost all eight of its gates (52 gates in P9, 44 in P13), its
registers took enable muxes, and synthesis gave 38,219 cells against
34,109 in P9. The outline grew with the cell area to 127.44 x 104.76 um
(13,351 um2, over the goal of 12,700), and the top's to 565.056 x
258.66 um in run T11. The flow now turns those 263 enables into muxes
before ``clockgate`` runs on the whole design, which keeps 51 gates, 7 of
them in the ingress. The figures of P11 to P13 above come from the larger
netlist.

P14 and P15: the gates restored
-------------------------------

P14 took up that fix and gave 35,209 cells, but its outline came to
124.416 x 102.6 um (12,765 um2), one row over the goal for 0.7 um2 of
cells, because the floorplan rounded both sides up. The height now goes to
the nearest row, which gives 124.416 x 102.06 um at 52.006%, and P14 was
stopped at its clock tree. In P15 the clock-tree stage once stopped with a
segmentation fault inside ``repair_design`` (``odb::dbModITerm::getParent``
from ``sta::dbNetwork::findFlatDbNet``), and the same stage run again from
the same inputs passed it, so the fault does not repeat at a fixed thread
count.

.. list-table::
   :header-rows: 1

   * - Figure
     - P13
     - P15
   * - Cells after synthesis
     - 38,219
     - 35,209
   * - Outline
     - 127.44 x 104.76 um
     - 124.416 x 102.06 um
   * - Hold buffers after the tree, func / shift
     - 2,341 / 124
     - 2,623 / 391
   * - core_clk from the pin at SS (project clock report), skew
     - not read
     - 242.6 to 319.8 ps, 77.2 ps
   * - Setup at SS after the tree's repair
     - not read
     - -16.6 ps (``ing_ready``)
   * - Cells within 7 um of the north edge, of them hold buffers
     - 5,088, 1,425
     - 5,147, 1,678
   * - Utilization of that band
     - 73.5%
     - 78.7%
   * - Global route overflow
     - 0
     - 0
   * - Setup at SS before and after repair on global-route parasitics
     - -38.6 / -25.5 ps
     - -32.7 / -21.5 ps
   * - Hold at SS after that repair
     - +12.4 ps
     - +10.6 ps
   * - Setup TNS after that repair
     - -53 ps
     - -129 ps
   * - Detailed route markers after passes 0 and 1
     - 16,470 and 2,560
     - 17,507 and 3,005, then 2,170, 100, 7, 5, 5 and 0 after pass 7
       (37.5 minutes)

P15's whole sign-off
--------------------

``signoff run signoff/rrb_port.toml --record`` on P15's final database
passes 24 checks, among them routing, drc, lvs, rtl, gatesim, crossings,
equiv, coverage, bench and the die-area goal (12,698 um2). It is open on
four::

   fail setup/func/SS: -0.033065 ns, ing_data[169] to u_ingress/beat_data[169]_reg/D; 19 of 18466 endpoints miss
   fail hold/shift/SS: -0.072955 ns, u_rx/u_fifo.storage[4][37]_reg/QN to u_rx/word_echo_seq[5]_reg/D; 34 of 18442 endpoints miss
   fail slew/func/TT: 125.45 ps (at most 60), u_ingress/buffer_data[2][241]_reg/CLK; 2 of 9173 pins over
   fail port_skew/func/FF/core_clk: 0.051148 ns (at most 0.044444), u_ingress/beat_data[218]_reg/CLK
   fail drop/VDD: 0.41229 % (at most 0.4), 2.89 mV at clock_free_delay_0 (1.836, 100.71)

The pin slew misses by 7 ps at 12 pins, and ``scan_in[0]`` still meets
logic without a port buffer. Hold at FF in ``func`` misses by 2.8 ps at two
endpoints. The shift hold miss comes from the receive FIFO words, which the
functional constraints cut by the read-after-pointer rule while the shift
constraints have no such cut, and both clock pins carry scan_clk there.
The drop peaks at the ten delay buffers of the free clock branch, placed on
one spot beside the clock pin in the core's corner. The project's own clock
report on the final database gives core_clk 158.9 to 287.8 ps from the pin
and a skew of 128.8 ps, against 77.2 ps on the clock-tree database.

Open
----

The band under the north pins still holds 1,425 hold buffers. Outputs keep
a minimum of 0, and the register-fed inputs' 10 ps covers only the
clock-to-output of the top's register. The worst setup at P12's global route,
before repair, was ``egr_ready`` into the gate of the egress output
register (-33.2 ps), where the input also carries a hold buffer. The ECO stage is off in this flow, since
its one test in run P10 was stopped in its detailed route.
