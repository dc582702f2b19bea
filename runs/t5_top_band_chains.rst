T5 and T6: the top's read returns along the band, broadcasts at the channel feet
===============================================================================

Global route of run T4 overflowed by 32,771 at the die centre, because
each port's read return was one AND-OR over all eight banks and placement
gathered those gates, with every port's column registers, where the bank
data meet (run T3). The RTL of commit ``039246b`` builds the return as two
partial chains per port through the bank pairs (``u_pairK/u_return``),
which meet at the port's own column, and gives each port's registers a
module of their own (``u_pool_bus/u_columnK``). Function and read latency
are unchanged: bench, coverage and mutants give the figures of the
previous RTL, and synthesis gives 49,676 cells (48,778 before).

After global placement ``flow/pair_channels.tcl`` moves each column's
return stage and registers into the band between partition K and pair K,
as it moves the pair cells into their channels:

.. code-block:: text

   Pair 1 channel: 9124 cells, 2246 um2 into 51.3 x 84.2 um (52%)
   Column 1 band: 2756 cells, 430 um2 into 124.0 x 55.9 um (6%)

.. image:: bitonto_rrb_place.png

The placement picture shows cell density: the band is now sparse, and the
pair channels between the banks are the densest areas of the die.

Run T5 took the top through the tree on the partition's views of run P9
and stopped after global route (``make global-route-bitonto_rrb``), to
judge the change before a detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - T4
     - T5
   * - Global route overflow, total
     - 32,771
     - 17,180
   * - M2, M4, M6
     - 1,555, 18,476, 11,568
     - 7,802, 5,208, 3,400
   * - Hold buffers after the tree
     - 20,151
     - 24,166

The overflow, summed over 60 x 30 um tiles, has left the band and now
sits in the upper halves of the two inner pairs' channels:

.. code-block:: text

   y (um) \ x (um)    0    60   120   180   240   300   360   420   480
   240                5   127   295  2442   127  1547   759    26     3
   210               95    39   358  5240   214  3308  1489    61    12
   180               40     1    21   417    31   266   225     1     1
   150                0     0     0     2     0     2     4     1     0

Most nets named there are the write broadcasts and the buffers inside the
banks of pairs 1 and 2. A broadcast bit still runs as one tree from its
column register to entries at every height of all four channels, so the
trees cross over the banks high up, where M6 is the only horizontal layer.
The next step is a buffer for each broadcast bit at the foot of each
channel, fed along the band.

On global-route parasitics the worst setup is -1,151.6 ps and the worst
hold -34.8 ps. Read again with placement parasitics, the setup is led by the
scan outputs of the receive chains in functional mode (-898 ps), whose
shift-mode hold repair strings about 30 buffers between each partition's
``scan_out[0]`` and the die pin. The worst register and partition
endpoints are the ingress inputs of ``u_port1`` (-214 ps). No detailed
route was run on T5.

Run T6
------

Run T6 adds that step to ``flow/pair_channels.tcl`` (commit ``8128af3``).
After the cells are moved, each net with sinks in two or more pair
channels, clock nets aside, gets one buffer per channel in the band just
below the channel's foot, which drives only that channel's sinks: 4,376
buffers on 1,094 nets. Global route then overflows by 802:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2297730       1030557           44.85%             4 /  0 / 310
   M4             2196974       1057372           48.13%             4 /  0 / 313
   M6             1867374        799600           42.82%             3 /  0 / 143
   Total         13118368       5281545           40.26%            12 /  6 / 802

The rest lies at the feet and lower ends of the two inner channels
(x = 180 to 360 um, y = 150 to 210 um). On global-route parasitics the
worst setup is -1,152.6 ps, again on the receive chains' scan outputs, and
the worst hold -38.1 ps. The total negative setup grew from -393,815 to
-986,292 ps, and which paths make up the difference has not been read. No
detailed route was run on T6.
