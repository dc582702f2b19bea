T1: first placement of bitonto_rrb
==================================

The top was synthesized with the partitions as black boxes: 63,872
instances, 21,724 flops and 10,138 um2 of cells besides 22,000 um2 of
bank macros. That is 3.7 times the estimate of 17,000 instances. The write
entries alone are 16,896 flops (8 banks x 4 ports x 2 entries x 264 bits),
and each bank maps to 6,454 cells. The estimate did not count the entries'
line data.

Timing-driven global placement spent over 15 minutes a pass in its repair
step, so the run placed for wire length only. Detailed placement then ran
for 21 minutes without finishing. 898 cells had been placed inside macro
halos, which were soft.

Timing before repair read -1,020 ps, led by the read return bus of the
pool and the AXI4-Lite paths. With a 32 um channel each bank pair's cells
(about 2,140 um2) would fill the channel to about 80%, against about half
that in the plan.

The next run widens the pair channels into the width that the partition
columns already give each pair, makes the halos hard blockages and
repairs timing after placement.
