E1: timing repair on the routed partition
=========================================

Run E1 takes the routed database of run P20 through the ECO stage
(``flow/eco.tcl``) and builds the final views from its database. The stage
repairs slew, capacitance, setup and hold on the route stage's extraction,
legalizes only the new and resized cells, routes the changed nets globally
from the guides that the route stage saved, and routes them in detail while
the other wires stay in place. P20's only timing misses were hold at FF,
-6.5 ps in ``func`` and -9.4 ps in ``shift``, from ``ing_data`` into the
ingress input register.

The stage ran on its own build folder with a copy of P20's ``10_route.odb``,
``10_route.spef`` and ``synth.v``, on four threads and six for the detailed
route. You can repeat it with ``make final-rrb_port``, which now runs the
stage between the route and the final stage.

What stopped the earlier tries
------------------------------

The test on run P15's database (P16) destroyed the wires of 76 nets, routed
the whole die globally and then ran a plain ``detailed_route``. Each first
pass took 12 to 16 minutes and about 15 GB and ended with 1,000 to 1,200
markers, and the route stopped twice on a pin without an access point on a
net that it had not touched::

  [ERROR DRT-1231] Pin u_ingress/beat_data\[236\]_reg/D does not have access point
  [ERROR DRT-1231] Pin u_egress/incoming_entry\[256\]_reg/SI does not have access point

A plain ``detailed_route`` works through every worker box of the die in its
first three passes, whatever the database already holds (9 to 16 minutes a
pass in P16 and in P20's route), so an ECO costs about as much as a route
from scratch. The stage now calls the router in steps
(``detailed_route -single_step_dr`` and ``drt::detailed_route_step_drt``).
The first step uses the router's incremental rip-up mode, which routed the
nets without wires. Every later step works only around markers, with growing
effort, until no marker is left. No DRT-1231 occurred in E1.

The first step still visits the whole die (8.7 minutes of the 21.3). A fresh
router session has no record of where the database changed, and every mode
except the marker mode walks all of its worker boxes. The marker mode alone
routes nothing where there is no marker: with it as the first step, the
wires of ten ingress nets that had been taken off stayed off. The router
follows changes to the database through its callbacks only once it has run
in the session, and routing the database twice in one session was not
tried.

The stage's old comment said that an incremental global route stopped with
GRT-0703 on a routed database. On P20's database every routed net carries
its guides (39,580 of 39,661 nets, the rest supply and unconnected), and
``global_route -start_incremental`` after ``read_db`` loads them, so the
round runs without GRT-0703. What does stop it is
``estimate_parasitics`` ahead of the incremental start: ``repair_timing``
then ends with ``EST-0104 inconsistent parasitics state``. The stage
therefore starts the incremental route first and reads the extraction after
it. GRT-0703 itself was not reproduced, and P6's database, where it was seen,
was not read again.

Parasitics and modes
--------------------

The route stage writes ``10_route.spef`` with the platform's rules and via
resistances. It differs from the SPEF of P20's sign-off only in its header
and its hierarchy divider, and ASAP7 has one set of rules for every corner,
so the stage reads that file for both corners.

The shift constraints cannot be read into the same session as a second
mode: the budget helper that the SDC sources refuses a second input delay
with a reference pin on a port. Shift mode times the same paths up to 2.9 ps
worse for hold, because its mean clock arrival at FF (157.4 ps) also counts
the receive registers and lies below the ``func`` one (160.5 ps). In P20's
sign-off every shift endpoint under 3 ps lay under 5 ps in ``func``, so the
stage repairs hold in ``func`` with a margin of 5 ps, and
``flow/eco_report.tcl`` times both modes on the new extraction afterwards.
Note that the flow's own hold at FF reads 1.8 ps below sign-off's on the same
endpoint (-8.3 against -6.5 ps), so its figures below are the more
pessimistic ones.

Results
-------

From the stage's log::

  [INFO RSZ-0046] Found 222 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 227 hold buffers.
  ECO changed 228 cells on 456 nets
  ECO route, first step: 869 markers
  ECO route, step 2: 237 markers
  ECO route, step 3: 1 markers
  ECO route, step 4: 0 markers
  ECO detailed route: 0 markers after 4 steps in 21.3 minutes
  Untouched nets with changed wires: 513 of 39352

Setup needed no repair, and one net within the 10% slew margin was buffered.
The flow's timing on the extracted wires, from ``eco.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - P20 (before)
     - E1 (after)
   * - Hold at FF, ``func``
     - -8.3 ps (``u_ingress/beat_data[253]_reg/D``)
     - +3.7 ps (``u_ingress/beat_data[179]_reg/D``)
   * - Hold at FF, ``shift``
     - not read
     - +1.4 ps
   * - Setup at SS, ``func``
     - +3.2 ps
     - +3.1 ps
   * - Slew and capacitance violators
     - 0
     - 0
   * - Cells changed, nets routed again
     -
     - 228, 456
   * - Detailed route markers
     - 0
     - 0
   * - Detailed route, minutes (pin access, then four steps)
     -
     - 2.3, then 8.7, 9.4, 0.8 and 0.0
   * - Stage wall time, peak memory
     -
     - 23.3 minutes, 16.5 GB
   * - Untouched nets whose wires changed
     -
     - 513 of 39,352 (1.3%)

The final stage then wrote ``final.odb``, ``final.spef`` and ``final.gds``
from ``10_eco.odb`` in about a minute.

Sign-off
--------

The whole sign-off on the E1 views
(``signoff run signoff/rrb_port.toml -j 8``) passes 27 checks, among them
routing, DRC, LVS, IR drop, electrical, gate-level simulation and the RTL
comparison. Every slack item passes, in both modes and at every corner:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 154 s
           fail pending/*: nothing fails under the pending row rrb_port:slack: remove the row
   OPEN  clocks       12 of 13 items passed, 552 s
           fail port_skew/func/SS/core_clk: 0.047527 ns (at most 0.044444), u_csr/offset[1]_reg/CLK
   SIGNOFF FAIL rrb_port (not signed off): 27 passed; failed: slack; open: clocks

The one failing item of ``slack`` is the pending row for the hold misses
that the ECO removed, and the row is now taken out. With it gone,
``signoff run --only slack`` passes 45 of 45 items. Port register skew at SS
stays open, 0.6 ps over P20's figure, since the ECO leaves the clock tree
alone.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P20
     - E1
   * - Setup, worst (SS, ``func``)
     - +3.2 ps
     - +3.1 ps
   * - Hold at FF, ``func``
     - -6.5 ps (62 endpoints)
     - +4.7 ps
   * - Hold at FF, ``shift``
     - -9.4 ps (110 endpoints)
     - +3.0 ps (``ing_data[179]``)
   * - Hold at SS and TT, worst
     - +1.0 ps (TT, ``shift``)
     - +3.9 ps (SS, ``shift``)
   * - Port register skew at SS
     - 46.9 ps
     - 47.5 ps
   * - Routing and DRC violations
     - 0 and 0
     - 0 and 0
   * - Placed cells, cell area
     - 39,122, 6,201.0 um2
     - 39,350, 6,217.8 um2
   * - Wire length, vias
     - 279,959 um, 447,971
     - 280,775 um, 450,296
   * - Static IR drop, VDD
     - 0.236%
     - 0.237%

Since the ECO's run meets every slack item and routes clean, the stage is on
by default (``route_eco`` in ``flow/rrb_port.tcl``).

Weaknesses and what went unchecked
----------------------------------

* The detailed route took 21.3 minutes, over the 20 minutes aimed at. The
  first step's walk over the whole die and the first marker step, which
  repaired 869 markers spread over the die, took 18 minutes of it.
* The marker steps rip up nets near each marker, so 513 nets that the ECO
  did not touch were routed again. The count compares the size of each net's
  wire data before and after, which a reroute of the same length and via
  count would not change.
* The stage stops on DRT-1231 rather than routing the net again, since it no
  longer occurred.
* The repair sees ``shift`` only through the margin. Its result in that mode
  is read afterwards and not repaired again.
* The scan shift, flat timing across both levels and the partition's views
  for the top were not rerun on the E1 database.
* ``make eco-rrb_port`` was not run end to end. The stage ran with the
  recipe's command and environment, its two report sessions by hand, and
  ``make final-rrb_port`` from there, because a second ECO run beside the
  other routes on the machine would have left too little memory.
* The stage's stop on remaining markers has not been seen to fail.
