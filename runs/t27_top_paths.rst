T27 paths: the classes behind the top's setup miss
==================================================

Run T27's flat timing misses setup at SS in ``func`` by 623.7 ps (TNS
-216.5 ns). Both levels were read again in one OpenSTA run, loaded as
``scripts/flat_timing.tcl`` loads them (T27's top and P30's partition,
final netlists and SPEF), which gave the same WNS and TNS. Every failing
endpoint was listed once with its worst path, 2,622 in all, and classed by
its start and end names. Locations and routed lengths come from the
``final.def`` written with ``final.odb``, and a stage's routed length is
the shortest way along its net from driver to load. T27 is one detailed
route pass with 219,379 violations, so its wires are an estimate.

Classes
-------

.. csv-table:: Failing setup endpoints of T27, flat, SS, ``func``
   :header: "Class", "Start to end", "Endpoints", "Worst (ps)", "TNS (ns)", "T23 worst (ps)"

   "Read return", "``u_pairN/u_bankN/out_*`` to ``u_pool_bus/u_columnN/pr_*``", 739, -623.7, -103.93, -468
   "Write broadcast", "``u_columnN/write_data`` to ``u_pairN/u_bankN/entry_data_q``", 569, -565.9, -70.55, -489
   "Core reset", "``u_clock_root/axi_core_rst_n_reg`` to partition and AXI registers", 568, -92.9, -22.02, not read
   "Ingress", "``ingN_*`` to ``u_portN/u_ingress``", 606, -210.9, -12.27, -138
   "Egress", "``egrN_ready`` to ``u_portN/u_egress``", 79, -94.5, -4.24, not read
   "Bank address and control", "``read_slot``, ``read_request`` to ``macro_addr_q``, ``access_*_q``", 29, -119.8, -1.05, not read
   "``scan_out`` in ``func``", "chain ends to ``scan_out``", 6, -261.6, -0.99, -551
   "Scan inputs in ``func``", "``scan_in[0]`` to the SI pin of the first flop", 3, -177.2, -0.43, not read
   "Bank entries into the macro", "``access_entry_q`` to ``wd_in``", 14, -73.1, -0.40, not read
   "CSR", "``u_csr/csr_req`` to ``u_portN/u_clock``", 5, -61.8, -0.26, not read
   "``cfg_sync``", "pin to ``u_clock_root``", 2, -127.9, -0.25, not read
   "Pair gate enable", "``u_portN/u_replay/pr_line`` to ``u_pairN/enable_q``", 2, -106.7, -0.14, not read

No egress output fails. T23's figures are the top alone on global-route
parasitics before repair, so they compare only roughly.

Worst path of each class
------------------------

Latencies are clock arrivals, or the reference register's 574.2 ps plus
the external delay. Cells include the launch flop or the input driver.

.. csv-table:: Worst path of each class, T27
   :header: "Class", "Launch / capture (ps)", "Cells (ps)", "Wires (ps)", "Manhattan / routed (um)", "Largest stage"

   "Read return", "593.0 / 511.9", "15 (765.4)", 636.0, "403 / 1,011", "288.6 ps, ``return_hop_1280`` (BUFx12f, 67 fF) into pair 2, 755 ps slew, 319 um routed over a 163 um span, 143 um on M2 and M3"
   "Write broadcast", "565.6 / 503.8", "6 (663.5)", 686.1, "462 / 829", "413.9 ps, ``wire10147`` (BUFx16f, 59 fF), 706 ps slew, 245 um over 111 um, 124 um on M2 and M3"
   "Core reset", "611.8 / 457.6", "11 (610.0)", 187.4, "340 / 455", "126.1 ps, ``wire10563``, 166 ps slew, no net dominates"
   "Ingress", "574.2 + 400 / 454.6", "6 (365.6)", 163.7, "215 / 445", "185.1 ps, ``input544`` (BUFx2, 40 fF), 384 ps slew, 228 um of mostly M5 over a 67 um span"
   "Egress", "574.2 + 440 / 452.0", "10 (355.8)", 13.7, "53 / 66", "60.1 ps, an OR3x1 in the partition, no net dominates"
   "Bank address and control", "592.9 / 517.9", "12 (790.3)", 97.1, "309 / 298", "155.8 ps, an AOI22x1 driving 25 fF over 103 um of M5 and M6, 322 ps slew"
   "``scan_out[4]``", "205.6 / 221.3 (falling edges)", "38 (1,203.5)", 13.3, "176 / 171", "92.3 ps at the lockup latch, while 35 hold buffers take 1,054 ps"
   "``scan_out[3]``", "621.4 / 574.1", "7 (527.1)", 409.4, "573 / 865", "271.8 ps, ``wire14139`` (54 fF), 558 ps slew, 245 um over 105 um"
   "Scan input ``scan_in[0]``", "574.2 + 444 / 501.9", "5 (220.0)", 269.5, "565 / 640", "130.3 ps, ``wire14226``, 250 ps slew"
   "Bank entries", "595.2 / 512.8", "8 (622.0)", 241.6, "104 / 437", "238.2 ps, a BUFx2 of the entry select (fanout 10, 47 fF), 439 ps slew"
   "CSR", "563.4 / 470.0", "12 (634.8)", 192.9, "482 / 551", "126.2 ps, ``wire10556``, 116 of its 119 um on M2"
   "``cfg_sync``", "574.2 + 400 / 486.9", "5 (282.7)", 195.2, "391 / 484", "146.3 ps, ``wire10976``, 198 um over 127 um, 108 um on M2 and M3"
   "Pair gate enable", "549.7 / 514.3", "11 (712.3)", 229.8, "468 / 595", "169.1 ps, the partition's BUFx2 output buffer on ``pr_line[2]`` (34 fF), 326 ps slew"

The read return's worst path:

.. code-block:: text

   982.1 v u_pair0/u_return/_1674_/Y (AO32x1_ASAP7_75t_R)      335 ps after out_port[3]_reg/QN
  1260.6 v u_pair1/u_return/_0855_/C (AO221x2_ASAP7_75t_SL)  742.0 ps slew, 247.2 ps of wire
  1679.7 v u_pair2/u_return/_0853_/C (AO221x2_ASAP7_75t_SL)  755.3 ps slew, 251.7 ps of wire
  1994.7 v u_pool_bus/u_column3/pr_rdata[2]_reg/D                 slack -623.7

Good repeated wire
------------------

The rate was measured on T27's own return hops. Of the 2,637 hops on the
733 failing paths into ``pr_rdata``, 915 keep under 20% of their route on
M2 and M3, see under 80 ps of input slew and run 60 to 200 um. Their
BUFx12f and wire cost a median 49.4 ps per 100 um of route (quartiles 44.0
and 54.7 ps, 26.7 ps of it wire), and this record uses 49 ps. The 821 hops
of 60 um or more with over 30% on M2 and M3 cost 65.8 ps, and the 329
long-wire buffers of the repair (``wire*``) that do so cost 114 ps. In
all, 913 hops put over 30% on M2 and M3 and 745 route over 1.5 times their
span. The hops are signal nets since the tree stage stopped marking them
as clock nets, so the router may use M2 and M3.

One cycle or another stage
--------------------------

The window runs from the launch to the required time. The estimate
replaces each long-wire stage (``wire*``, ``return_hop_*``, pin buffers)
and each stage with over 300 ps of slew at its load by 49 ps per 100 um of
its span, and keeps the other stages as T27 has them.

.. csv-table:: Worst paths against the window, T27, SS
   :header: "Class", "Window (ps)", "T27 (ps)", "Estimate (ps)", "Left (ps)"

   "Read return", 778.0, 1401.7, 953.6, -175.6
   "Write broadcast", 783.7, 1349.6, 414.3, 369.4
   "Core reset", 704.6, 797.5, 610.2, 94.4
   "Ingress", 318.4, 529.3, 234.8, 83.6
   "Egress", 275.1, 369.6, 326.6, -51.5
   "Bank address and control", 767.7, 887.5, 698.6, 69.1
   "``scan_out[4]`` / ``[3]`` / ``[18]``", "955.2 / 714.6 / 783.7", "1216.8 / 936.3 / 956.1", "1195.1 / 406.8 / 505.7", "-239.9 / 307.8 / 278.0"
   "Scan input ``scan_in[0]``", 314.7, 491.9, 288.8, 25.9
   "Bank entries", 790.7, 863.8, 489.2, 301.5
   "CSR", 766.2, 828.0, 600.0, 166.2
   "``cfg_sync``", 350.1, 478.0, 236.3, 113.8
   "Pair gate enable", 835.3, 942.0, 752.6, 82.7

**Read return.** The estimate keeps the two AO221 stages at 130 ps behind
750 ps slews. Behind a clean hop the same gate takes 59 ps (pair 3), which
leaves -33 ps. The launch clock is 64 ps after the capture clock (after
CRPR), and with the two levelled about +30 ps remains. The select tree
costs 335 ps, because ``out_port`` stands in the band and its inverter
drives 148 um up to the channel. The return therefore fits in one cycle
only if the hops stay on M4 to M7, the skew comes out and the select tree
shrinks, with well under 100 ps to spare at SS. It is the one class for
which another pipeline stage is the safe fix, but the specification counts
10 fixed cycles and up to 3 slot cycles against the NAK budget of 13, so a
cycle must come out elsewhere. 463 of the 739 endpoints run three pairs
(pair 0 into column 3, pair 3 into column 0).

**Write broadcast.** A buffering and routing fault. Four BUFx16f long-wire
buffers 112 um apart cross from column 0 to pair 3, and the first two nets
route 288 and 245 um, over half on M2 and M3, for 305 and 235 ps of wire.
With 369 ps left at the measured rate, repeaters on M4 to M6 in an ECO
close it without a stage. 473 of the 569 endpoints run three pairs.

**Ingress, egress and core reset.** These launch from a top register
(611.8 ps) or the reference register (574.2 ps) into partition registers
at 450 to 460 ps, the offset that T27's clock arrivals show. 599 of 606
ingress, all 79 egress and all 568 core reset endpoints pass without it.
Ingress also fits by buffering, since its top wiring takes 390 ps against
the specification's estimate of 130 ps, 185 ps of it in a BUFx2 input
buffer on a 228 um detour. Egress lies in the partition 53 um from its
pin, so the offset (122 ps) and a hold buffer (27 ps) are its whole miss.
The core reset fits by buffering (+94 ps) or with the offset out (+45 ps).

**Small classes.** Bank address and control, bank entries, CSR,
``cfg_sync`` and the pair gate enable fit by sizing and repeaters. The
slot counter sits at the die centre, 309 um from pair 3's address
register, and the entry select is a BUFx2 tree driving 47 fF.
``scan_in[0]`` keeps only 26 ps, because chain 0 starts in column 3, 565
um from the west pin, so it needs the chain to start at the west end.

Scan outputs in func
--------------------

All 20 ``scan_out`` pins are timed in ``func``, the 16 core chain pins
with 100 ps of output delay on core_clk after the reference register and
the receive chain pins (``scan_out[4N+4]``) with 100 ps after the falling
edge of their receive clock, which leaves a period less 127 ps. The
constraints give 100 ps as the least that keeps a pin timed while nothing
samples it, so the check is the intended one. The specification gives the
test pins only 5 ns on scan_clk, a shift-mode clock, so no functional
budget stands behind the six failures. ``scan_out[4]`` carries 35 hold
buffers that shift hold needs, so no ``func`` repair closes it. If you
exempt these pins, the exception needs a written reason and must keep them
constrained. The constraints also say that no path from a scan input is
timed, yet ``scan_in[0]`` fails by 177.2 ps at the SI pin of the top's
first flop.

Not run
-------

No change was applied, so each fix above is arithmetic on T27's stages and
was not timed. Hold, FF and ``shift`` were not read. A converged route may
change the measured rate. The routed length joins layers at any common
point, which can shorten a length where two layers cross without a via.
