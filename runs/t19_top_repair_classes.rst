T19 and T20: the top's setup classes after repair at global route
=================================================================

Run T19 is the first top that has been repaired on global-route
parasitics. It builds the top of commit ``0389be4`` on the partition's
clock-tree views (``ABSTRACT_SOURCE=9_cts``) of a clean build of the same
commit. The top's stages from the floorplan to the clock tree ran under
``make`` on 6 threads. The route stage (``flow/route.tcl``) was started by
hand with the command that ``make`` runs, on 3 threads, because the flow
files of the next run had already been changed in the checkout. It was
stopped once the repaired global route was saved and the report held its
"After repair" section, so no detailed route was run. Run T20 takes T19's
scan-stitched database through the clock-tree and route stages, both by
hand on 3 threads, with the two changes described below.

Every slack below is the flow's own timing at SS with 5% derates, read
again on the saved ``10_global_route.odb`` with ``estimate_parasitics
-global_routing`` (it equals the route report's worst slack), from the
worst path of each class. Hold is read at FF on the same database, one
corner a session.

Classes after repair
--------------------

.. list-table:: T19 at global route, SS, ``func``, worst slack (failing endpoints)
   :header-rows: 1

   * - Class
     - Before repair
     - After repair
     - Launch / capture clock after repair
     - Cause
   * - Read return, bank output register to column register
     - -557.0 ps (883)
     - -429.7 ps (905)
     - 548.9 / 489.3 ps
     - the pair's select tree and one 125 um band wire from a BUFx3
   * - Ingress into the partitions
     - -202.8 ps (287)
     - -221.0 ps (283)
     - 568.0 (mean) / 204.8 ps
     - a hold buffer drives the wire over the bank, and the top's mean trails the partition's registers
   * - Scan inputs into their first flops
     - -406.2 ps (3)
     - -196.5 ps (3)
     - 568.0 (mean) / 474.1 ps
     - the chain order starts at the east end of the band, 550 um from the pin
   * - Write broadcast into the far pairs' entries
     - -296.3 ps (220)
     - -173.0 ps (131)
     - 571.9 / 471.6 ps
     - 440 um from column 3 with long-wire buffers
   * - ``scan_out[4]`` in ``func``
     - -509.6 ps (7)
     - -171.1 ps (6)
     - 98.9 ps behind the falling edge / output delay
     - 26 hold buffers that ``shift`` needs
   * - ``egr_ready`` into the partitions
     - -150.2 ps (4)
     - -151.3 ps (4)
     - 568.0 (mean) / 203.0 ps
     - four hold buffers that ``shift`` needs, and the top's mean trails the partition's registers
   * - Bank entries into the macro's write data
     - -114.5 ps (16)
     - -112.8 ps (23)
     - 553.8 / 622.3 ps
     - nine hold buffers on ``wd_in``, one of them driving 34 fF
   * - Partition read line into a far pair's gate enable
     - -78.6 ps (4)
     - -78.5 ps (4)
     -
     - across the die in the partition's half period
   * - ``scan_out[3]`` from a bank output register
     - -132.4 ps (1)
     - -40.4 ps (1)
     -
     - the chain ends at the east end
   * - Core reset into the partitions
     - -160.9 ps (59)
     - -27.7 ps (2)
     -
     - the merged reset register at the die centre

``cfg_sync`` into the divider (-178.0 ps in T17) and the AXI4-Lite read
data at cfg_clk (-22.9 ps in T17) fail neither before nor after repair in
T19. The figures before repair come from a second global route of T19's
tree (``ROUTE_STOP=global``, 2 threads), which gave the same worst and
total slack as the route stage's report. In ``shift`` setup is met (+3,707.1 ps). Hold at FF misses by
15.4 ps in ``func`` (81 endpoints, scan inputs between neighbouring
register groups in the pairs and columns) and by 157.9 ps in ``shift`` at
``scan_out[4]``, with ingress pins at -12.2 ps. The route stage repairs
hold at SS only, since it loads the slow views, so neither was repaired
there.

.. code-block:: text

   Before repair on global-route parasitics
   worst slack max -556.97
   worst slack min 7.37
   tns max -142789.80
   After repair on global-route parasitics
   worst slack max -429.67
   worst slack min 13.65
   tns max -101986.47

The repair buffered 1,326 nets for slew (2,037 buffers) and then took the
setup repair from -509.6 ps to -225.9 ps by its own estimate, with 1,991
cells resized. After the hold repair (244 buffers at SS), legalization
and the incremental route, the worst slack read -429.7 ps again. The
legalization moved no cell more than 19.2 um, so the loss lies in the
routes that the incremental global route gave the repaired nets, against
the estimate that the repair worked on. It was not traced further.

Causes
------

**Read return.** The worst return path of T19 runs from the port select
register ``u_pair0/u_bank0/out_port[2]`` through the pair's select tree
(two BUFx2 of fanout 10 with 121 and 177 ps of slew, 220 ps), the
AND-OR stage of bit 140 at (91.9, 156.6) um, and a BUFx3 that drives 52.6
fF over 125 um of band to pair 1's stage at (218.5, 160.9) um, which takes
460 ps. Pair 2's OR3x1 then meets it and feeds column 2. Failing endpoints
are spread over all columns and both kinds of bit (192 bits over the banks
and 64 in the band per column): 163 to 185 and 39 to 64 of them fail.
The launch clock is 60 ps after the capture clock, of which about 44 ps is
the 5% derate on the parts of the two branches below the trunk's centre
buffer and the rest is the bank output registers' later group.

**Ingress and ``egr_ready``.** Both inputs count from the top's mean
register arrival (568.0 ps at SS), while the partitions' clock pins are at
about 204 ps and their registers at 150 to 210 ps behind the pin. The top's
registers thus trail the partitions' by about 180 ps at SS, which comes
off every path into a partition. The top levels its register groups to the
pair gate outputs plus ``tree_target`` (260 ps), while the groups arrived
at 340 to 461 ps before levelling, so a target near 460 ps would bring the
two levels within about 80 ps. It would also take that time from the paths
out of the partitions (the read line class above). This was not run. On
top of that, hold buffers sit on both: four on each ``egr_ready`` (about
120 ps at SS) and up to three on an ingress pin, where a BUFx2 hold buffer
drives the 84 um wire over the bank.

The hold buffers on ``egr_ready`` serve ``shift``. At FF the partition's
view holds the pin 147.5 ps after its clock pin, and its registers arrive
168.2 ps behind that pin on average (its tree database, ``func``
constraints). Without the four buffers (47.7 ps at FF), the top's earliest
arrival at the pin, counted from the partition's mean register arrival, is:

.. list-table:: ``egr_ready`` at the partition pin, FF, run T19
   :header-rows: 1

   * - Mode
     - Top's reference register
     - Partition clock pin
     - Arrival without hold buffers
     - Against the partition's mean
   * - ``func``
     - 362.8 ps
     - 175.4 ps
     - 375.5 ps
     - +31.9 ps
   * - ``shift``
     - 747.6 ps
     - 640.7 ps
     - 760.2 ps
     - -48.7 ps

The partition's functional minimum of 0 ps therefore holds. Its shift
constraints would need a minimum input delay of -50 ps or less on
``egr_ready`` (-60 ps leaves 10 ps for the next tree), so that the
partition's own hold repair pads the pin and the top's repair leaves the
wire alone.

**Scan pins in func.** The clock-tree stage stitches the chains again
along the tree's leaves, and in T19 the order both starts and ends at the
east end of the die: the first flop of chain 0 is in column 3, and the last
of chain 3 is in pair 3. The stitch script takes each serpentine row's
direction from the row's index, so the lowest occupied row can run from
east to west. That reading of the script was not checked on the leaves:

.. code-block:: text

   Chain order starts 567.6 um from scan_in[0]

``scan_in[0]`` (444 ps of input delay) and ``scan_out[3]`` (100 ps of
output delay) then span the die. ``scan_out[4]``, the end of port 0's
receive chain, has 342.5 ps of clock-to-output in the partition's view
from the falling edge and 26 hold buffers (about 640 ps at SS), which
``shift`` needs. In ``shift`` its latch output changes about 160
ps before the top's mean arrival at FF, from which its minimum output
delay of 0 counts, and it still misses hold there by 157.9 ps after the
repair.

Changes tried in T20
--------------------

The column read registers are clocked behind the bank output registers.
``flow/cts_bitonto_rrb.tcl`` adds delay buffers in front of each column's
read gate until its registers arrive ``column_read_lag`` (40 ps) after the
bank output registers' mean. The registers' path on into the partition had
419 ps to spare on T19's tree, and the return's hold 103 ps:

.. code-block:: text

   Column 0 read gate u_pool_bus/u_column0/_1249_ at 547.6 ps, 3 delay buffers for 595.6 ps
   Column 3 read gate u_pool_bus/u_column3/_1249_ at 534.8 ps, 4 delay buffers for 595.6 ps
   Column 0 read registers at 591.7 ps, bank output registers at 555.6 ps

The registers that take ``cfg_sync`` and their OR gates were moved to the
pin, and the three long-wire buffers of placement taken off the net. On
the tree of T20 (placement parasitics, after the tree stage's repair) this
needed 15 hold buffers on the now short path, which missed setup by 67.3
ps, and the phase register's path to ``u_csr`` missed by 62.9 ps. Since
``cfg_sync`` meets setup after repair in T19, the change was withdrawn and
is not in the flow.

.. list-table:: Classes after the tree stage's repair, placement parasitics, SS
   :header-rows: 1

   * - Class
     - T19
     - T20
   * - Read return
     - -135.0 ps (689)
     - -81.9 ps (398)
   * - ``scan_out[4]``
     - -492.6 ps
     - -464.4 ps
   * - ``egr_ready``
     - -132.7 ps
     - -188.2 ps
   * - Ingress
     - -43.6 ps (147)
     - -101.2 ps (534)
   * - ``cfg_sync``
     - met
     - -67.3 ps

The ports lose because their budgets count from a reference register near
the top's mean, which came 27 ps later on T20's tree, and because the
shift hold repair added 900 more buffers (2,895 against 1,995). Which of
the two changes caused the extra buffers was not separated.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T19
     - T20
   * - Hold buffers after the tree, func / shift
     - 16,374 / 1,995
     - 16,360 / 2,895
   * - Global route overflow (markers)
     - 0 (0)
     - 8 (3)
   * - Setup at SS before repair, worst / total
     - -557.0 / -142,790 ps
     - -632.0 / -147,819 ps
   * - Hold at SS before repair
     - +7.4 ps
     - -1.4 ps
   * - Setup at SS after repair, worst / total
     - -429.7 / -101,986 ps
     - not reached
   * - Hold at SS after repair
     - +13.7 ps
     - not reached
   * - Global route time, 3 threads
     - 39 min 49 s
     - 40 min 39 s

T20's repair on global-route parasitics was still in its slew repair
after 55 minutes and was stopped, so the lag was not judged after repair.
Before repair T20 reads 75 ps worse than T19, with 8 units of overflow
(M2 1, M4 6, M6 1) where T19 had none. Its classes before repair were not
read. The lag was taken out of the flow again in the commit after it,
because it is unjudged after repair and moved ingress and ``egr_ready``
57 and 56 ps worse on the tree. A run that reaches the repair is needed
before it comes back.

What was not run
----------------

T20's classes before repair were not read, because the route stage saves
its database only after the repair, and T20's repair did not finish.
No detailed route, sign-off check or flat timing was run. Hold at FF after
repair was read, but not repaired. The change of ``tree_target``, the
chain order at the top and the shift-mode clock of the receive chains are
described above and were not run.
