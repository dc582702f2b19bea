P25 and P26: the partition from an empty build folder
=====================================================

Runs P25 and P26 build the partition with ``make final-rrb_port
abstract-final-rrb_port`` from an empty build folder at eight threads,
and then run its whole ``signoff`` with ``--record``, its clock report on
the final database, the scan shift through every chain, the cut-chain
check and its hand-off views. P25 ran on commit ``0389be4``, the RTL and
flow of run E3. P26 ran on the RTL of commit ``0156806``, which brings
the short-frame mixes to line rate, with the ECO stage of commit
``a94e097``.

P25: E3 rebuilt by make
-----------------------

E3 had been put together by hand from the stages of runs P20 and P24.
P25 shows that one make command rebuilds it. It took 1 hour 40 minutes
from synthesis to the last timing view, 43 minutes of it in the repair at
global route and the detailed route and 34 in the ECO stage. Every figure
that sign-off records is the same as E3's:

.. code-block:: text

   figures: bench_line_rate_permille=1000 bench_nak_replay_cycles=12 synth_cells=35237
   die_area_um2=12698 core_area_um2=12213 cell_area_um2=6208.9 wire_length_um=2.8188e+05
   power_mw=24.281 period_ns=0.88889 setup_slack_ns=0.011409 hold_slack_ns=0.00438
   SIGNOFF PASS rrb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold buffers (1,296 after the tree, 283 for shift, 29 at global
route, 67 in the ECO) and the ECO's route (0 markers after 6 steps in
31.2 minutes) match E3 as well. The clock report on the final database
passes:

.. code-block:: text

   Clock tree at corner slow, parasitics extracted
   Regional gate u_clock/u_gate.u_icg/GCLK    arrival   24.2 ps
   clock     from        sinks   min_ps  mean_ps   max_ps  skew_ps   buffers
   core_clk  port         8821    147.3    157.8    207.9     60.7       875
   rx_clk    port          354     83.0     88.5     90.5      7.5        80

At FF the core_clk skew is 38.2 ps. The scan shift passes all four
chains, the cut chain is rejected, and ``make views-rrb_port`` writes the
hand-off folder.

P26: the line-rate RTL
----------------------

Commit ``0156806`` lets the freeing walker keep three descriptor reads in
flight, registers the replay's start flag for the frame after next and
gives each descriptor write queue three entries. Synthesis grew from
35,237 to 35,718 cells and from 5,674 to 5,768 um2. The other stages are
those of P25.

The ECO stage stopped twice before it routed:

* Its first step stopped on a pin without an access point:
  ``[ERROR DRT-1231] Pin u_egress/incoming_entry\[91\]_reg/SE does not
  have access point``. The stage then took the wires off that pin's net
  and ran the step again in the same session, as it had on P23. This
  time the stopped step had already laid part of the new nets' wires,
  and the step in rip-up mode 3 skips a net that has a wire, so the
  retry ended in ``checkConnectivity`` errors on 38 nets.
* Taking off every wire that the stopped step had laid or changed (248
  nets) let the retry route, but 294 markers remained after 14 steps,
  spacing and shorts between the rerouted clock nets and the supply
  rails on M1 and M2, fixed from step 5 on.

The stage now notes the nets with blocked pins in a file and stops, and
make runs it again in a new session, which takes those nets' wires off
before its first step. The list for P26's last session was written from
the first session's log, which is what the first session writes.

With that, P26's ECO added 66 hold buffers and routed to 0 markers after
4 steps in 25.1 minutes. Its whole sign-off fails on two checks:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail setup/func/SS: -0.006227 ns (at least 0), ing_valid to u_ingress/ing_ready_reg/D;
              1 of 18664 endpoints miss
   FAIL  goals        0 of 1 items passed
         fail die_area_um2: 12966 (at most 12700)
   SIGNOFF FAIL rrb_port (not signed off): 26 passed; failed: slack, goals

The floorplan sizes the die from the synthesized area at 52% starting
utilization, so the 1.7% of added area took the outline from 12,698 to
12,966 um2, over the goal of 12,700. The requirements set the starting
utilization at 52%, so the goal holds again only once the partition's
cell area is back to P25's, 94 um2 less. The missed path runs from ``ing_valid`` through an AND2x6
that drives 21.9 fF and three OA211x2 gates, one of them 117.7 ps, into
``ing_ready``. That is the partition's tightest path, and the new
admission term lengthened its cone. The ECO's setup repair did not
recover it (-2.0 ps before and -5.4 ps after by the flow's own
report).

The partition's clock report on P26's final database also fails, with
core_clk skew of 170.8 ps at SS against 100 ps: its earliest core_clk
register arrives at 64.7 ps, where P25's earliest came at 147.3 ps.
Sign-off's own ``clocks`` check passes. Static IR drop rose from 0.237%
(P25) to 0.364%, within the partition's share of 0.4%. Which registers arrive early
was not traced. The scan shift passes all four chains, and the cut chain
is rejected.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold (ps)
     - Die (um2)
     - Cells after synthesis
     - Hold buffers (tree, shift, route, ECO)
     - core_clk skew SS, clock report (ps)
     - Power (mW)
   * - E3
     - +11.4
     - +4.4
     - 12,698
     - 35,237
     - 1,296 / 283 / 29 / 67
     - 56.8 (P22)
     - 24.28
   * - P25
     - +11.4
     - +4.4
     - 12,698
     - 35,237
     - 1,296 / 283 / 29 / 67
     - 60.7
     - 24.28
   * - P26
     - -6.2
     - +2.5
     - 12,966
     - 35,716
     - 1,417 / 230 / 145 / 66
     - 170.8
     - 24.84

P26's sign-off was run with ``--record``. Its figures are given here,
and ``runs/signoff.csv`` keeps those of P25, the last run that passed.

What was not run
----------------

Neither run reads the top. The partition's views were not loaded at the
top, and flat timing, the gate-arrival report and idle power need a
routed top.

P26's hand-off views were written (``make views-rrb_port``) and read back
as chip integration would (``make views-read-rrb_port``):

.. code-block:: text

   read_views: linked build/handoff/rrb_port/rrb_port.v
   read_views: checked the netlist
   Warning: There is 1 input port missing set_input_delay.
   read_views: linked the block's abstract in a chip netlist
   Top cell rrb_port: 125.712 x 103.140 um at (0.000, 0.000)
   Instances in the top cell: 736257 of 207 cells, vias and fill included
   Empty cells: fakeram7_256x32

The fakeram macros have no layout in the kit, so their cells are empty in
the GDS. Which input port lacks an input delay in the resolved SDC was
not read.
