P10: the partition's detailed route and a routed-database ECO
===============================================================

Run P10 routes the partition again from the global route of run P9, on
five threads, and reads where the detailed route's markers lie. Its build
folder holds a copy of the P9 stages up to the global route. The ECO stage
was tested on a copy of the routed P6 database, the only routed partition
at hand.

Where the markers lie
---------------------

The detailed route of P9 was repeated from its saved global route
(``ROUTE_RESUME=detail``) with a marker report after every pass. The
first pass ended as in P9::

  [INFO DRT-0199]   Number of violations = 19819.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  Short                0   2011    100   1136     34    503     16    155     13     15
  eolKeepOut           0   4482      0   1232      0   1247      0    204      0      9

After the second pass, 3,227 of the 5,151 markers lay in the top 13 um of
the core, which is an eighth of its area. They form two clusters, at
x = 10 to 45 um and x = 85 to 122 um, under the ``pr_*`` and ``ing_*`` pin
groups, which carry most of the north edge's inputs. Between
them, under the ``pw_*`` group, which is almost all outputs, there were
few markers. The rules in the top 13 um are those of the last markers of
P9: eolKeepOut on M4 (497 of 602 in the core), spacing and shorts on M3.
Most marker sources are buffer nets (``netN``) that run from the input
ports to their registers.

The cause is the hold repair of the input ports. Every north input has a
minimum input delay of 0 ps, so each one needs about three hold buffers in
front of its register. The post-tree repair puts 1,859 hold buffers within
7 um of the north edge, next to 385 input buffers and 845 input registers.
Cell utilization of the rows from y = 95 to 100 um, in 5 um bins (a cell
counts in the bin of its lower left corner, so a full bin can read over
100%):

.. list-table::
   :header-rows: 1

   * - Database
     - Under ``pr_*``
     - Under ``pw_*``
     - Under ``ing_*``
   * - After placement (``7_place``)
     - 57 to 69%
     - 57 to 66%
     - 63 to 68%
   * - After the tree and hold repair (``10_global_route``)
     - 96 to 104%
     - 64 to 77%
     - 92 to 101%

Signal pins in those rows reach 2.3 per um2, against 1.2 elsewhere. The
router cannot find room for pin access and for the via stacks down from
the M5 pins in rows that are full to the last site.

Spreading the cells under the pins
----------------------------------

Padding every cell within the top rows by one site was tried from the P9
placement after repair. Padding is not a placement density, so the
legalizer pushes the cells towards the core and the wires under the pins
get longer. Each variant was judged at global route (10 congestion
iterations), and the last one also in detail:

.. list-table::
   :header-rows: 1

   * - Padding
     - Layer adjustment
     - Overflowing gcells
     - Wire length (um)
     - Markers at 30% of the first pass
   * - none (P9)
     - 15%
     - 0
     - 369,561
     - 4,910
   * - one site each side, 12 rows
     - 15%
     - 247 (M3 and M5, vertical, under the pins)
     - 400,503
     - not run
   * - one site on the right, 8 rows
     - 15%
     - 36 (under ``ing_*``)
     - 385,571
     - not run
   * - one site on the right, 8 rows
     - 10%
     - 0
     - 381,929
     - 6,534

The rows under the input pins are short of vertical tracks as well as of
sites. The clean variant needs 10% of layer adjustment, which raised the
markers in the first 30% of the first pass by a third, so the flow keeps
15% and no padding. With padding before the global route of the route
stage (12 rows, both sides), the global route did not converge and began
to take the tree's non-default rules off (GRT-0273), so that run was
stopped.

The rows under the input pins have to carry fewer cells. Every input
needs its hold delay only because its minimum input delay is 0 ps against
a propagated clock, and the delay is built from BUFx2 cells. Fewer and
larger delay cells for each input, or a minimum input delay that the top
can guarantee, would take much of that load out of these rows. Neither
belongs to the routing setup, and neither was run here. The partition
therefore still has no routed database from this flow. A third route
stage with the clean variant ended without a message during its setup
repair, so its detailed route was run from the padded global route above
and stopped at 40% of the first pass.

Timing repair on the routed database
------------------------------------

``flow/eco.tcl`` (stage ``10_eco``, between ``10_route`` and ``final``)
repairs slew, capacitance, setup and hold on extracted parasitics,
legalizes only the new and resized cells, takes the wires off the nets
that changed, and routes in detail again with the other wires kept. The
earlier try on the P6 database restarted the whole partition. Its script
was not kept, so each suspect was tried on the P6 database, with the
wires of 10 nets taken off and the detailed route watched to 30% of its
first pass:

.. list-table::
   :header-rows: 1

   * - Session before the detailed route
     - Markers at 30% of the first pass
   * - ``remove_fillers``
     - 98
   * - ``remove_fillers`` and a full ``global_route``
     - 98
   * - ``remove_fillers`` and ``extract_parasitics``
     - 675,047
   * - (routed from scratch, P9)
     - 4,910

The earlier try had 672,014 markers at the same point, so the extraction
in the same session spoiled it. The router keeps the wires of unchanged
nets, and new guides for every net do no harm. Two other steps stop on a
routed database that has been read back: ``estimate_parasitics
-global_routing`` (RSZ-0074, a route from the saved guides misses a pin)
and ``global_route -start_incremental`` during repair (GRT-0703). The
route stage therefore writes ``10_route.spef`` after it has saved its
database, and the ECO stage reads it, repairs, and takes its guides for the
changed nets from a full global route.

The stage was run on a copy of the P6 database, with ``final.spef`` of P6
as the route stage's extraction and the constraints of that build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After repair
   * - Worst setup, SS
     - -646.6 ps (a scan path into ``u_rx``)
     - not read
   * - Worst hold
     - -7.3 ps
     - +5.0 ps (repair's own table)
   * - Slew violations
     - 4
     - repaired by 5 buffers
   * - Cells changed
     -
     - 313 (126 hold buffers, 19 setup buffers, 71 buffers removed, 190 resized)
   * - Nets routed again
     -
     - 679
   * - Cells moved by the legalizer
     -
     - 302 (every other cell locked)

The detailed route took 4 minutes of pin access and 12 minutes to 90% of
its first pass, with 2,046 markers, and then stopped as expected::

  [ERROR DRT-1231] Pin u_egress/fifo\[13\]\[105\]_reg/SE does not have access point
  Pins without access on 1 nets, routing them again

The stage took that net's wires off and started the detailed route again.
That second route had 4,093 markers at 80% of its first pass, 34 minutes
after the stage began, when the run was stopped. The stage's final
markers, time and slack after repair are therefore not known. The
version that was run also missed nets whose pins change without a cell
changing (a removed buffer joins two nets), which the stage now routes
again too. The stage has not yet run on a database that this flow routed.

Not run or not checked
----------------------

* No detailed route of this run reached zero markers, and no routed
  database, GDS or sign-off of the partition came out of it.
* The ECO stage's result after its detailed route, and ``make final`` from
  its database.
* The remedy for the rows under the input pins (fewer hold cells there).
