IR3, X6 and T30: the M5 straps and a taller band
================================================

Run T29 left the top's detailed route at 60,907 violations after three
passes, still in the crossbar band. These runs read its markers again,
remove the cause that they point to, give the band the height that the
margins held, and route the top again.

The markers of T29
------------------

The second and third passes of T29 wrote their markers (43,638 and 41,775).
Of the third pass's, 11,166 are signal wires against VDD or VSS on M3 and
M4, which is 27% of the whole, and all but four of them lie 1.0 to 1.3 um
past a multiple of 2.16 um from the M5 offset, that is on the via stacks
that each M5 strap pair drops through M3 and M4 onto the M2 rails.

.. code-block:: text

   T29, third pass      M2     M3     M4     V3
   all markers        8484  12459  12200   2898
   against VDD/VSS       0   6149   5017    426

The partition has the same M5 pitch and routes clean, because its wires do
not run the length of a 550 um band.

Floorplan IR with fewer M5 straps (run IR3)
-------------------------------------------

``scripts/top_ir_floorplan.tcl`` on T28's floorplan with the grid rebuilt in
a scratch folder:

.. list-table::
   :header-rows: 1

   * - M5 pair pitch
     - VDD drop
     - VSS drop
   * - 2.16 um (IR2)
     - 1.494%
     - 1.587%
   * - 4.32 um
     - 1.495%
     - 1.587%
   * - 6.48 um
     - 1.495%
     - 1.587%

The check loads the rails at one point every 4.32 um in every eighth row,
so it does not see the drop along a rail between two straps. An estimate
by hand, not a run: at 1 W/mm2 in the band, with the platform's M1 and M2
resistance (70 and 46 ohm/um) in parallel along a rail, the drop midway
between two straps of one net grows from about 0.001% to about 0.005% of
the supply when they stand twice as far apart. The sign-off's own ``ir``
check on placed cells has not been run on this grid.

Global route with fewer M5 straps (run X6)
------------------------------------------

X6 rebuilt the grid of T28's tree database with M5 pairs every 4.32 um
(the special wires of VDD and VSS removed and ``pdngen`` run with the one
change, in a scratch session at 4 threads) and repeated X3's global route
at 0.10:

.. list-table::
   :header-rows: 1

   * - Figure
     - X3 (M5 every 2.16 um)
     - X6 (every 4.32 um)
   * - Overflow
     - 45, 44 markers
     - 0
   * - Time
     - 31 min (3 threads)
     - 15 min (4 threads)
   * - Setup at SS, global-route parasitics
     - -655.1 ps
     - -522.1 ps
   * - TNS
     - -80.2 ns
     - -46.0 ns

Its detailed route (the route stage at 8 threads) was stopped at 90% of
its first pass, to free memory for T30. At that point it counted 79,187
violations, where T29 had counted 118,218.

A taller band (T30)
-------------------

T28's tree database holds only about 600 um2 of cells in the margins
beside the partitions, the channels between them and the gap below them:
taps and a few port buffers. Commit ``ac52607`` narrows the side margins from
12.096 to 5.184 um and the partition channels from 10.368 to 6.912 um, and
gives the height that this frees to the band:

.. list-table::
   :header-rows: 1

   * - Figure
     - T28
     - T30
   * - Die
     - 549.504 x 257.04 um
     - 525.312 x 268.92 um
   * - Die area (goal 141,540 um2)
     - 141,244 um2
     - 141,267 um2
   * - Band between partitions and banks
     - 61.7 um
     - 73.44 um
   * - Width to height
     - 2.14
     - 1.95
   * - Floorplan IR, worst (limit 1.6%)
     - 1.587% (IR2)
     - 1.389% VSS, 1.143% VDD (IR4)

The same commit sets the M5 pitch to 4.32 um and regenerates the bump
sources of the sign-off configuration for the new die.

T30 is ``make final-bitonto_rrb`` on commit ``ac52607`` in the main build
folder, at 8 threads, on P30's partition. Synthesis to global route took 39
minutes:

.. list-table::
   :header-rows: 1

   * - Figure
     - T28
     - T30
   * - Setup after the tree, placement parasitics
     - -79.7 ps
     - -114.2 ps (``u_pool_bus/u_column0/pr_rdata[239]_reg``)
   * - cfg_clk setup after the tree
     -
     - -47.7 ps (``u_axi_lite/axi_rdata[30]_reg``)
   * - Hold buffers after the tree, func / shift
     - 5,816 / 67
     - 4,738 / 28
   * - Global route overflow at 0.10
     - 45 (X3)
     - 0, in about 5 minutes
   * - Setup at SS on global-route parasitics
     - -655.1 ps (X3)
     - -240.8 ps, TNS -23.4 ns
   * - Hold at SS on global-route parasitics
     -
     - +9.0 ps

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2117995        751775           35.49%             0 /  0 /  0
   M3             2775554       1123324           40.47%             0 /  0 /  0
   M4             2059363        922284           44.78%             0 /  0 /  0
   M5             2247727        563810           25.08%             0 /  0 /  0
   M6             2041110        950193           46.55%             0 /  0 /  0
   M7             1724022         72885            4.23%             0 /  0 /  0
   Total         12965771       4384271           33.81%             0 /  0 /  0

The setup after the tree is 35 ps worse than T28's, on the column read
registers, whose data comes down a band that is 12 um taller, and cfg_clk's
AXI read data misses for the same reason. On the global route the setup is
far better than X3's, because nets no longer detour around congestion.

Detailed route
--------------

The route stage's detailed route ran to the end on T30's global route, in
15 passes and 2 hours 8 minutes, with a peak of 33.3 GB, and left no
violation. It is the first top since T4 whose detailed route finished, and
the first with none.

.. code-block:: text

   Pass        1      2      3    4    5    6   7   8   9  10  11  12  13  14  15
   T30     61796  16296  12610  815  208  105  84  23  14  14  14   3   3   1   0
   T29    145865  68884  60907  (stopped)

   Total wire length = 2535232 um.
   Total number of vias = 1312766.
   Detailed route violations: 0

The first three passes took 38, 39 and 32 minutes, and the twelve after
them 19 minutes together. The third pass's 12,610 markers:

.. code-block:: text

   Layer                M1     M2     M3     M4     V3     V4   other
   all markers         471   5455   3328   2499    356    234     267
   against VDD/VSS       0      2   1278    806     33      0       3

   y (um)          110   120   130   140   150   160   170   180   190+
   markers        1848   813   655   826  1374  2198  1840   730   2318

They gathered in two strips, which the fourth pass then cleared. One is the
band's top, under the bank row (y = 160 to 184 um), where the 20 x 20 um
tiles with the most markers hold 41 to 49% of cells: the bank entries' scan
flops, their OAI22 write muxes and long-wire buffers of the top. The other
is the band's foot at the partitions' north edges (y = 110 to 120 um),
where each partition's 900 north pins stand 0.135 um apart on average on
M5 and the cells beside them are sparse (16 to 22%). The most frequent
rules were end-of-line keep-outs on M2, M3 and M4.

Sign-off groups on T30
----------------------

The final stage wrote T30's database, netlist, SPEF and GDS in 9 minutes.
``signoff run signoff/bitonto_rrb.toml --only`` then ran four groups side
by side, each with its own ``--out``: timing at 4 cores (1 hour 25
minutes), layout at 3 (52 minutes), decks at 3, and logic with ``levels``
and ``goals`` at 2. The function group and a whole run were not made.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on T30
   * - ``size``, ``structure``, ``equiv``, ``rtl``, ``crossings``
     - pass
   * - ``placement``, ``macros``, ``parasitics``, ``corners``, ``sdc``,
       ``constrained``, ``exceptions``
     - pass
   * - ``clocks``
     - passes; its pending row is removed. The project's own flat check
       of the clock arrivals, which holds every core_clk register of both
       levels to 595 ps and 100 ps, fails (below)
   * - ``power``
     - passes: 240.97 mW at TT on the workload, with the macros and the
       partitions counted as the configuration states
   * - ``routing``
     - passes (in 52 minutes); its pending row is removed
   * - ``grid``
     - passes; its pending row, under which nothing failed, is removed
   * - ``lvs``
     - passes (the metal traced to the cells' pins; the kit has no LVS
       deck); its pending row is removed
   * - ``ir``
     - passes at TT: 1.53% on VDD and 1.50% on VSS against 1.6%, on the
       bump sources of commit ``ac52607``; its pending row is removed
   * - ``slack``
     - open: setup -278.6 ps at SS in func, 860 of 48,309 endpoints and
       29.2 ns in all, worst from ``u_pair3/u_bank0/out_data[107]_reg`` to
       ``u_pool_bus/u_column0/pr_rdata[107]_reg`` (the read return); output
       setup -85.4 ps on ``scan_out[4]`` in func; hold -30.7 ps at SS and
       -32.7 ps at FF (374 endpoints) in func and -66.9 ps at SS and -58.0
       ps at FF (441) in shift, worst from ``scan_in[0]`` to
       ``u_pair0/u_bank0/out_data[153]_reg/SI``; output hold -70.1 ps at FF
       in shift on ``scan_out[8]``
   * - ``electrical``
     - open: slew up to 1.48 ns against 0.32 ns on 124 pins at SS, worst
       at the partitions' ``csr_addr[0]`` and ``csr_addr[1]`` inputs. Both
       bits are constant: in the final netlist one ``TIELOx1`` in ``u_csr``
       drives each through a ``BUFx2`` to all four partitions, so a single
       small buffer drives a net across the die. The flow does not give each
       load a tie cell of its own.
   * - ``levels``
     - open: no whole run at the top
   * - ``antenna``
     - N/A, the kit has no antenna rules
   * - ``frozen``
     - N/A, nothing is frozen

The decks group's ``drc`` check reads the GDS in windows, and at 3 cores it
had read 229 windows in about 75 minutes when it was stopped, so it has no
result. Every one of those windows holds markers, 388,785 in 33 rules:

.. code-block:: text

   V7.M8.AUX.2   181,094      V2.M3.AUX.2    23,117
   V5.M6.AUX.2    56,444      LIG.S.4-5      15,455
   V4.M5.AUX.2    46,457      M4.S.5         10,098
   V6.M7.AUX.2    33,486

The AUX.2 rules ask each via to be exactly as wide as the metal above it
across that metal's length. V7 joins only the grid's M7 and M8 straps, so
at least the largest class comes from the power grid's via arrays, whose
M7 and M8 connection has no cut pitch of its own. T4's deck run on a grid
with the same M7 to M9 straps had 23 rules with 44,338 markers on 292 of
1,456 windows, and why the count differs so much has not been read.

``goals`` failed only because a run with ``--only`` measures none of the
goals' figures. The IR drop at sign-off is 0.63 points above T4's 0.90%. T4
was fed at other bump sources, on another die and with M5 straps every
2.16 um, and which of these accounts for the rise has not been read.

Project checks on T30
---------------------

``make flat-timing`` on T30's and P30's final netlists and parasitics:

.. code-block:: text

   mode   corner setup_wns   setup_tns  hold_wns    hold_tns  out_setup   out_hold   in_setup    in_hold result
   func   slow      -278.8    -39629.8     -62.3      -128.6      -30.1       -4.6     -110.1       83.7 FAIL
   func   fast        37.5         0.0     -45.8     -2342.0      242.2      -19.7       92.2       23.9 FAIL
   shift  slow      4063.2         0.0     -26.6       -26.6     4195.1      130.1     4063.2       19.5 FAIL
   shift  fast      4418.3         0.0     -55.2      -679.8     4468.8      -12.1     4418.3      -29.5 FAIL

T27's one-pass route had given -623.7 ps of setup at SS and -324.9 ps at
FF.

``make clock-arrivals`` at SS:

.. code-block:: text

   bank pair 0  u_pair0/u_gate.u_icg                          279.4       344.6
   bank pair 1  u_pair1/u_gate.u_icg                          274.4       335.4
   bank pair 2  u_pair2/u_gate.u_icg                          278.5       336.8
   bank pair 3  u_pair3/u_gate.u_icg                          273.0       332.5
   partition 0  u_port0/u_clock/u_gate.u_icg                  277.3       313.0
   partition 1  u_port1/u_clock/u_gate.u_icg                  280.3       316.5
   partition 2  u_port2/u_clock/u_gate.u_icg                  289.8       326.7
   partition 3  u_port3/u_clock/u_gate.u_icg                  274.6       309.1
   Spread of the gate outputs 35.5 ps, limit 40 ps

   clock     level      sinks   min_ps  mean_ps   max_ps  skew_ps limit_ps
   cfg_clk   all          155    565.5    571.8    580.8     15.3      710
   core_clk  all        57383    502.9    576.0    656.0    153.1      595
   core_clk  top        21707    568.5    610.9    656.0     87.5
   core_clk  u_port0     8919    506.9    551.5    579.9     73.0
   core_clk  u_port3     8919    502.9    547.7    576.0     73.1
   rx_clk1   all          354    194.0    212.9    224.6     30.6      350
   FAIL core_clk insertion 656.0 ps over 595 ps
   FAIL core_clk skew 153.1 ps over 100 ps

The gate enables have at least 130.9 ps of setup slack. The top's
registers arrive a mean 46 to 63 ps after each partition's, and the latest,
the write entries of ``u_pair0/u_bank0``, 656.0 ps after the pin.

``make idle-power`` on T30's and P30's final netlists and parasitics:

.. code-block:: text

   window        pins  annotated  clock pins   total mW  macros mW   cells mW
   idle        857275     100.0% 60549/60549     29.240      2.911     26.328
   full        857275     100.0% 60549/60549    208.606     50.638    157.967
   IDLE POWER PASS: 16.7% of full load, limit 18%

ECO on the routed top (run X7)
------------------------------

``flow/eco.tcl`` (the partition's ECO stage, pass 1, at 4 threads) on a
copy of T30's routed database and extraction, in a scratch folder: its
design repair inserted 323 buffers and resized 37 cells for 264 slew
misses, and its setup repair then stopped at its start:

.. code-block:: text

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -218.583 |   -47642.6 |   -57622.7 |   1427 | u_pool_bus/u_column3/pr_rdata\[15\]_reg/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Run X8 repeated X7 with the ECO's move of clock buffers away from row ends
taken out (13 buffers had moved in X7), and stopped at the same place with
the same error, so those moves are not the cause. The cause has not been
read further. The top therefore still has no ECO stage.
