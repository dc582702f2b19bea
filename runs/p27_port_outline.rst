P27 and P28: the partition's outline and its late ingress paths
================================================================

Run P26 left the partition on the line-rate RTL with three findings: a die
of 12,966 um2 against the goal of 12,700, setup -6.2 ps at SS from
``ing_valid`` into ``u_ingress/ing_ready_reg``, and core_clk skew of 170.8
ps in the partition's clock report. Runs P27 and P28 take each finding to
its cause. Both built the partition from synthesis with ``make
final-rrb_port abstract-final-rrb_port`` at eight threads.

Clock report skew
-----------------

The two registers that arrived early in P26 were the descriptor macros'
clock pins, at 64.7 and 85.6 ps against a register mean of 171.2 ps. The
tree stage hangs each macro on the nearest leaf of the register tree, and
it took every net without a buffer load for a leaf:

.. code-block:: text

   Macro u_desc/g_macro\[0\].g_even.u_desc_even.u_macro clocked from u_egress/delaynet_17_core_clk, driver 20.2 um away
   Macro u_desc/g_macro\[1\].g_odd.u_desc_odd.u_macro clocked from clock_macro_u_desc_g_macro_0__g_even_u_desc_even_u_macro_clk, driver 11.6 um away

The first net is a delay chain ahead of a synthesis gate, and the second is
the first macro's own clock buffer, so the second macro hung two levels
above it. A leaf is now a net that clocks registers itself (commit
``1b211d1``), and in P27 and P28 both macros hang on register leaves.

Outline
-------

The floorplan sizes the core from the synthesized area at the required
52% starting utilization. The line-rate RTL added 94 um2, and the
synthesized netlist also held 2,995 buffers from logic mapping (233 um2),
which mapping inserts without placement and which placement's repair
sizes again on the placed lengths anyway. The stock flow removes them
ahead of timing-driven placement. The floorplan now removes them before it
sums the area, so that the outline counts the netlist that placement
starts from.

The first trial (commit ``1b211d1``) removed every buffer. Timing-driven
placement then strung sixteen BUFx16f in a chain along the north edge on
``ing_valid``'s 300 loads, and placement ended at -323.0 ps (TNS -24.6 ns,
144 endpoints from ``ing_valid`` and 75 from ``core_rst_n``). With a fanout
limit of 24 for repair (commit ``1f7af4e``) the same floorplan placed at
-28.6 ps. The clock-tree stage's stitch then stopped on ``scan_out[0]
has no port buffer``, since the ties of the scan outputs reach their pins
only through mapping buffers. The floorplan keeps the 304 buffers that
drive a pin, held by ``set_dont_touch`` while the others go, because
``remove_buffers`` took every buffer whatever list it was given.

.. list-table::
   :header-rows: 1

   * - Run
     - Cell area with scan twins (um2)
     - Die (um)
     - Die area (um2)
   * - P25 (RTL before the line-rate change)
     - 5,654.9
     - 124.416 x 102.060
     - 12,698
   * - P26
     - 5,756.0
     - 125.712 x 103.140
     - 12,966
   * - P27, mapping buffers removed, pin buffers kept
     - 5,545.0
     - 123.552 x 101.520
     - 12,543

Late ingress paths
------------------

In P26 ``u_ingress/ing_ready_reg`` sat at (53.2, 21.1) um, 150 um from its
pins at the north-east corner, pulled there by its admission cone, and
``ing_valid`` reached it through the shared ``pin_accept`` AND2x6 (21.9 fF)
and three OA211x2, one of them 117.7 ps with the long wire. P27 keeps the
register in a region 6.5 um wide below its pins. After the tree, P27 and a
second build that kept the mapping buffers (P27b) missed at SS by:

.. code-block:: text

   P27   u_clock/settle_count[1]_reg/D (SDFHx1_ASAP7_75t_L) 1093.58 1136.40  -42.83 (VIOLATED)
   P27b  u_ingress/ing_ready_reg/D (SDFHx1_ASAP7_75t_L)     1099.57 1121.70  -22.13 (VIOLATED)

In P27b the register sat at (118.6, 100.4) um as intended, but its three
OA211 gates stayed with the cone and a BUFx12f drove 17 fF back to it. In
P27 the worst path ran from ``ing_valid`` through three levels of the
eleven-term ``busy`` OR at the partition's top level before the clock
unit's own three gates. Both come from logic mapping, which times every
module input as arriving at once and so puts a late pin at the front of a
deep cone. Both builds were stopped at the route stage.

Commit ``6f7b1a1`` keeps ``ing_valid`` at the last gates of both paths
without changing the function: the next state of ``ing_ready`` is the
kept module ``rrb_port_ready``, and ``ing_valid`` enters the clock unit as
a wake input of its own. ``signoff run --only design,bench`` passes all 16
runs of the partition on it.

P28: the line-rate RTL with the kept ready module
-------------------------------------------------

P28 built commit ``4618da2`` from synthesis. The worst path after the tree
was no longer an ingress path:

.. code-block:: text

   u_replay/fetch_request_reg/D (SDFHx1_ASAP7_75t_L) 1088.03 1089.47   -1.44 (VIOLATED)

The global route had no overflow, its repair left -15.9 ps (-16.3 ps in
all), the detailed route ended with 0 markers, and the ECO stage took the
setup from -4.2 to -1.4 ps by its own timing with 72 hold buffers and a
route of 0 markers after 5 steps in 27.7 minutes. The whole sign-off
failed on two checks:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail setup/func/SS: -0.001399 ns (at least 0), u_rx/word_seq[5]_reg/QN to u_replay/fetch_request_reg/D; 1 of 18664 endpoints miss
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 0.435 % (at most 0.4), 3.04 mV at clkbuf_1_0__f_clock_free_clk_regs (44.874, 40.23)
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL rrb_port (not signed off): 26 passed; failed: ir, slack

The die goal holds (12,543 um2), hold is +7.3 ps, and the clock report on
the final database passes (core_clk skew 60.9 ps at SS and 38.4 ps at FF,
earliest register at 147.3 ps). The scan shift passes all four chains.

The missed path runs through 27 gates from the receive word register to
the replay's fetch request. The drop sits at a clock buffer of the ungated
branch at the east end of a row that stops at the west macro's halo:

.. code-block:: text

   clkbuf_1_0__f_clock_free_clk_regs M1 44.8740 40.2300 0.435
   FILLER_144_817 M1 45.2520 40.2300 0.427
   u_ingress/mark_read\[4\]_reg M1 44.5230 40.2300 0.376
   u_ingress/_10035_ M1 44.2260 40.2300 0.266

The rails of such a row are fed from one side only, and the drop falls
from 0.435% to 0.27% within 0.6 um. P26's worst drop (0.355%) and P25's
(0.192%) were at the same kind of spot, the other free-branch buffer at
the west end of a row beside the east macro, 1.5 and 2.0 um from the end.
The ECO stage therefore moves every clock buffer at least one strap pitch
(2.16 um) from such a row end, except in the short rows of the channel
between the macros, and its setup repair may now swap flavours (commits
``e959e86`` to ``59f26b1``).

P29: clock buffers off the row ends
-----------------------------------

P29 ran the ECO stage of commit ``59f26b1`` on P28's routed database. It
moved 22 clock buffers by up to 2.05 um, routed to 0 markers after 6 steps
in 36.1 minutes, and its whole sign-off passes every check but one:

.. code-block:: text

   FAIL  slack        43 of 45 items passed
         fail setup/func/SS: -0.00112 ns (at least 0), u_rx/word_seq[5]_reg/QN to u_replay/fetch_request_reg/D; 1 of 18664 endpoints miss
         fail hold/func/FF: -0.006206 ns (at least 0), u_ingress/beat_data[39]_reg/QN to u_ingress/buffer_data[2][39]_reg/D; 16 of 18634 endpoints miss
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL rrb_port (not signed off): 27 passed; failed: slack

Static drop fell from 0.435% to 0.22%. The hold misses are new: the
moved buffers shifted the clocks of the ingress input and buffer
registers, while the stage's hold repair still timed the old wires of
the moved buffers from the route stage's extraction. The ECO stage now
runs a second pass on the first pass's database and extraction, and in
that pass delays the clock of a register still short of setup by one
buffer where its own paths leave 30 ps (commit ``8ab2973``). For
``u_replay/fetch_request_reg`` the paths out of it had 75 ps of setup at
SS and those into it 58 ps of hold at FF, on P29's final database.

P30: the ECO's second pass, SIGNOFF PASS
----------------------------------------

P30 ran the ECO's second pass of commit ``8ab2973`` by hand on P29's ECO
database, with the command that ``make`` runs, and then ``make
final-rrb_port abstract-final-rrb_port``. The first pass is the same in
both commits, so ``make`` rebuilds P30 from an empty folder. The second
pass moved 7 clock buffers by up to 0.86 um that legalization had left
just inside a strap pitch of a row end, found no register that still
missed setup after its repair, added 148 hold buffers on the new wires,
and routed to 0 markers after 5 steps in 31.2 minutes. Its own timing on
the extracted wires and the sign-off agree:

.. code-block:: text

   u_replay/fetch_request_reg/D (SDFHx1_ASAP7_75t_L) 1076.61 1076.46    0.15 (MET)
   figures: synth_cells=35723 die_area_um2=12543 core_area_um2=12062 cell_area_um2=6382.1 power_mw=24.717
            setup_slack_ns=0.000152 hold_slack_ns=0.005151
   SIGNOFF PASS rrb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop is 0.22% on both supplies. The clock report on the final
database passes with core_clk at 147.3 to 208.1 ps, skew 60.9 ps at SS and
38.4 ps at FF, rx_clk skew 7.3 ps. The scan shift passes all four chains
and rejects the cut chain, the SLVT share is 20.9% of 40,607 cells, and
``make views-rrb_port`` writes the hand-off folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - IR drop
     - Die (um2)
     - Clock report skew SS (ps)
     - Hold buffers (tree, shift, route, ECO)
   * - P26
     - -6.2
     - +2.5
     - 0.364%
     - 12,966
     - 170.8
     - 1,417 / 230 / 145 / 66
   * - P28
     - -1.4
     - +7.3
     - 0.435%
     - 12,543
     - 60.9
     - 1,698 / 321 / 34 / 72
   * - P29
     - -1.1
     - -6.2
     - 0.22%
     - 12,543
     - not run
     - 1,698 / 321 / 34 / 72
   * - P30
     - +0.2
     - +5.2
     - 0.22%
     - 12,543
     - 60.9
     - 1,698 / 321 / 34 / 72 + 148

What was not run
----------------

P30's setup margin is 0.15 ps, so the partition passes with nothing to
spare on that path. No build of this commit from an empty folder was run,
and the top was not built on P30's views or GDS.
