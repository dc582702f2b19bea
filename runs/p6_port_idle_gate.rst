P6: the partition rebuilt with its gate following activity
===========================================================

The idle window of the workload read 27.2% of full-load standard-cell power
on synthesized netlists, against a limit of 18%, because the partition's
regional gate stayed open whenever the port was enabled and the pool's
column registers loaded every cycle. After the RTL change of commit
``416d470`` the same measurement (run I1, ``scripts/idle_power.sh`` on the
synthesized netlists of both levels without parasitics) reads:

.. code-block:: text

   window        pins  annotated  clock pins   total mW  macros mW   cells mW
   idle        629310     100.0% 60183/60183     10.457      2.911      7.545
   full        629310     100.0% 60183/60183    131.714     31.883     99.831
   IDLE POWER PASS: 7.6% of full load, limit 18%

Run P6 then took ``rrb_port`` through the whole flow again on that RTL, and
``signoff run signoff/rrb_port.toml`` ran on the result with the crossing
names and unread inputs of run P5 listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P6
   * - Cells after synthesis
     - 34,410
     - 34,491
   * - Placed WNS, SS (ideal clocks)
     - +1.4 ps
     - +1.2 ps
   * - Detailed route, violations after iteration 1
     - 3,130
     - 3,499
   * - Detailed route, time at 8 threads
     - about 45 min
     - 62 min
   * - Detailed route, final violations
     - 0
     - 0
   * - Wire length
     - 293,035 um
     - 295,818 um
   * - SLVT share of the final netlist
     - 17.9%
     - 21.0%
   * - core_clk insertion at SS (mean, max)
     - 251.4, 327.6 ps
     - 259.4, 344.4 ps
   * - core_clk skew at SS (own clock report)
     - 94.4 ps
     - 113.9 ps
   * - Worst setup, SS, func (sign-off)
     - -637.5 ps
     - -641.8 ps
   * - Worst hold, SS, shift (sign-off)
     - -209.2 ps
     - -227.4 ps
   * - Power on the workload (sign-off)
     - 25.3 mW
     - 25.4 mW
   * - Sign-off checks open
     - gatesim, rtl, structure, crossings, slack, clocks, electrical, record
     - rtl, slack, clocks, electrical, record

Gate-level simulation now passes from every start, after the pool's
assertions were made to wait for the first reset. The partition's own
clock report fails its skew limit, because the gated and ungated branches
now spread further. Which registers set the extremes has not been read
yet. Scan shift passed on all four chains (351 and 2,944 flops), and the
cut chain failed as it must.

The route stage of P6 stopped after detailed routing had saved its
database, because its script was edited while it ran. Antenna check,
fill and the save of the routed database were finished from the saved
detailed route with the same commands as the stage's last lines.

Not run on P6: the idle power script on the final netlist with its
parasitics, which needs the top's final netlist as well.

The partition's whole sign-off was repeated on the same database with
``--record`` after the assertion change of commit ``1b2abed``, which leaves
the netlist byte-identical. It took 17 minutes at 6 cores, wrote the
partition's row of ``runs/signoff.csv``, and gave the same figures: 23 checks
pass, and rtl, slack, clocks and electrical stay open.
