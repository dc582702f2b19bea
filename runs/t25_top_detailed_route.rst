T25 to T27: the top's first detailed routes since T4
====================================================

Commit ``ba44bb8`` takes the repair out of the top's route stage. The top
now routes globally in one session and in detail in a second, from the
saved global route, because on global-route parasitics every buffer that
repair inserted made the global router rerun its congestion pass over the
whole die (run T23). These runs route the current top in detail for the
first time since run T4.

* Run T25 ran the detailed route of ``flow/route.tcl``
  (``ROUTE_RESUME=detail``, 8 threads) on the global route of run T24.
* Run T26 is ``make final-bitonto_rrb`` on commit ``ba44bb8`` in the main
  build folder. It rebuilt the top from synthesis on the partition of P30
  and P31, and its detailed route session was stopped before its first
  pass (see below).
* Run T27 ran one detailed route pass (``droute_end_iter`` 0) on T26's
  global route, then the final stage, the project's flat timing, clock
  arrivals and idle power, and part of the sign-off. The one setting was
  changed in a working copy of commit ``882902b`` and is not committed.
* Runs X1 and X2 ran T26's global route again at a layer adjustment of
  0.15, the partition's value, in place of the top's 0.05, X1 with the
  top's 20 congestion passes and X2 with 3.

Tree and global route of T26
----------------------------

``make`` ran the tree stage at 8 threads. T24 ran it at 4, so the two
placements and trees differ a little:

.. list-table::
   :header-rows: 1

   * - Figure
     - T24
     - T26
   * - Setup after the tree repair, SS, placement parasitics
     - -41.5 ps
     - -55.6 ps
   * - Hold buffers, func / shift
     - 5,340 / 67
     - 5,329 / 66
   * - Global route overflow
     - 2, in 1 marker
     - 8 markers
   * - Setup before repair, global route, SS
     - -551.0 ps, TNS -76.2 ns
     - -523.0 ps, TNS -79.9 ns
   * - Hold before repair, global route
     - -25.3 ps
     - -3.3 ps

Detailed route
--------------

The detailed router did not converge on either global route. T25 left
215,094 violations after its first pass (59 minutes) and 173,067 halfway
through its second, at 33 GB. At that rate its 64 passes would have run far
beyond the stage's time-out of 5 hours, which saves nothing, so T25 and
T26's detailed route session were stopped, and T27 ran one pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 219379.
   Short                0  17782   1993  17398    598  18395    446   3974    120   1817     29     77
   eolKeepOut           0  25309      0  17932      0  30151      0   5837      0   1154      0     72
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:05:55
   Maximum resident set size (kbytes): 33178600

The DRC report of that pass holds 63,354 markers. Summed over tiles of 60 x
30 um, 54,763 of them (86%) lie between y = 120 and 180 um, in the
crossbar band between the partitions and the bank pairs, spread along its
whole width and mostly on M2 to M4:

.. code-block:: text

   y (um) \ x (um)   0    60   120   180   240   300   360   420   480
   240              13   106     6   116     5    58    36    19    38
   210             136   184    14   540     0   220    65    57   200
   180             220   307    40   713    24   366    24   184    99
   150             710  5615  2958  6339   836  3738  2397  2308   280
   120            1040  6005  4244  4613  4580  2206  4203  2195   496
    90             213   774  1185   533   719   537   344   306   144
     0               6     5    15     3     6     1     3     3     4

The global route is the cause. At the top's layer adjustment of 0.05 it
counts nearly every track of the band as free and reports 8 overflow
markers, while the detailed router cannot reach those tracks through the
band's column registers, return hops and crossbar logic. X1 repeated the
global route at the partition's 0.15, whose detailed route comes out
clean. After its 20 congestion passes overflow remained, the router took
the trunk's non-default rule off (GRT-0273) and started its passes again,
and the 2-hour limit of the run ended it before a report. X2 stopped
after 3 passes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2037723        828963           40.68%             3 /  0 / 267
   M4             1959015        853357           43.56%             3 /  0 / 775
   M6             1636155        924212           56.49%             3 /  0 / 1833
   Total         11589651       4386569           37.85%             9 /  5 / 2911

Its 2,635 markers are horizontal but for 36, and their overflow lies
between y = 150 and 240 um, at the top of the band and over the bank
pairs, across the four columns. The read return hops are named in them
14,159 times, far ahead of any other net group, then the bank entries'
nets and the write data. The band and the return hops above it therefore
need fewer wires or more room before another detailed route. Adjustments
alone would only move the overflow back into the global route, as in the
study of run T4.

.. image:: bitonto_rrb_final.png

The picture shows T27's routed top: the four partitions along the south
edge, the band above them, and the bank pairs along the north edge with
the ingress buses crossing them on M5 and M7.

Checks on T27's final database
------------------------------

These were run on the one-pass route, whose shorts and detours change
the wires that extraction sees, so they are estimates of the placement's
timing and power, not sign-off figures.

``make flat-timing`` on T27's and P30's final netlists and SPEF:

.. code-block:: text

   mode   corner parasitics setup_wns   setup_tns  hold_wns    hold_tns  out_setup   out_hold   in_setup    in_hold result
   func   slow   spef         -623.7   -216526.6     -22.5     -1541.4     -261.6      -22.5     -210.9       97.6 FAIL
   func   fast   spef         -324.9    -12896.4     -54.8    -10274.9      116.0      -33.8       38.3       32.9 FAIL
   shift  slow   spef         3892.6         0.0     -67.8      -103.8     3964.2      279.0     3892.6      -14.2 FAIL
   shift  fast   spef         4162.7         0.0     -90.1     -7226.2     4269.7       33.9     4162.7      -53.4 FAIL

``make clock-arrivals`` at SS: the eight gate outputs arrive at 303.6 to
327.0 ps, 23.4 ps apart against 40 ps. core_clk insertion is 703.3 ps
against 595 ps and its skew 205.9 ps against 100 ps. The partitions'
registers arrive at a mean of 542 to 563 ps and the top's at 612.7 ps, up
to 703.3 ps at the write entries of ``u_pair2/u_bank1``. On the tree
database of T24 with placement parasitics the insertion was 558.4 ps, so
the routed clock wires of the top add about 145 ps at the latest sinks.
cfg_clk reaches 565.8 ps (710 ps allowed) and the receive clocks 217.1 to
222.2 ps (350 ps), with 16.0 ps and up to 30.6 ps of skew.

``make idle-power`` passes: the idle window takes 26.3 mW of cells and the
full-load window 163.1 mW, 16.1% against 18%.

``signoff run signoff/bitonto_rrb.toml --only`` with the checks of the
size, logic structure, layout (without the decks), timing, ``levels`` and
``goals``:

The run was stopped after 1 hour 55 minutes, in its ``routing`` check
(17 tiles read), before it printed ``slack``, ``clocks``,
``electrical``, ``routing``, ``levels`` or ``goals``. The checks that it
had printed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``size``, ``structure``, ``placement``, ``parasitics``, ``corners``, ``crossings``, ``exceptions``, ``sdc``
     - pass
   * - ``power``
     - passes (7 of 7), with the macros' power as stated in the configuration
   * - ``grid``
     - fails: the rail piece under ``u_pair3/u_gate.u_icg`` at (475.6 to
       476.8, 170.6 to 170.9) um reaches no strap, so VDD and VSS are each
       cut in two
   * - ``ir``
     - cannot run, because the grid is not in one piece
   * - ``constrained``, ``macros``
     - fail only on their rows in ``signoff/pending``, under which nothing
       fails any more, and those rows are removed
   * - ``antenna``
     - N/A, the kit has no antenna rules

The bank pair 3 clock gate is placed by ``flow/clock_trunk.tcl`` at the
foot of its pair's channel, just above the macro row's lower edge. The
other three pair gates are connected.

Not run
-------

The function checks were run apart, on commit ``882902b`` (see the
verification document). The decks, ``lvs``, ``gatesim``, ``equiv`` and
``rtl``, the sign-off's timing checks, the scan shift through the top's
chains and the top's hand-off views were not run on T27, because its route
is not finished. The top has no ECO stage yet.
