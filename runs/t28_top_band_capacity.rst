T28 to T29: more room for the crossbar band
===========================================

Run T27 showed that the top's detailed route fails in the crossbar band,
where the global route at a layer adjustment of 0.05 had counted nearly
every track as free. These runs give the band and the bank row more room
and route globally at a stricter adjustment, then route in detail again.

Changes
-------

Commit ``19c2fab`` makes three changes at the top only:

* The M6 straps of the core grid stand 8.64 um apart instead of 4.32 um.
  M6 is the only horizontal layer over the bank row, where three bits in
  four of the read return cross from channel to channel. The global
  router's M6 resources grew from 2,119,333 (X2) to 2,312,424, and at an
  adjustment of 0.15 from 1,636,155 to 1,790,469.
* The band is 61.7 um tall instead of 60 um, which the die goal allows:
  549.504 x 257.04 um, 141,244 um2 against 141,540 um2.
* The layer adjustment is the partition's 0.15.

Commit ``86dc1e4`` places every fixed cell of the clock trunk in its row's
orientation. The bank pair 3 gate of T26 stood MX on an R0 row, so its
supply pins met no rail of their own net, which is the grid fault that
T27's sign-off found. OpenROAD's ``check_power_grid`` shows it on T26's tree
database and not on T28's:

.. code-block:: text

   T26  [WARNING PSM-0039] Unconnected instance u_pair3/u_gate.u_icg/VDD at location (476.172um, 170.640um).
        [ERROR PSM-0069] Check connectivity failed on VDD.
   T28  [INFO PSM-0040] All shapes on net VDD are connected.
        [INFO PSM-0040] All shapes on net VSS are connected.

Commit ``cf64bc7`` runs that check at the end of the top's tree stage, so
that such a cell now stops the flow.

Static IR on the floorplan grid (run IR2)
-----------------------------------------

``make top-ir-floorplan`` with the plan's bumps and the partitions at 25.4
mW, on T26's floorplan with both strap pitches and on T28's:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - T26 die, M6 every 4.32 um
     - 1.440%
     - 1.586%
   * - T26 die, M6 every 8.64 um
     - 1.440%
     - 1.587%
   * - T28 die, M6 every 8.64 um
     - 1.494%
     - 1.587%

The limit is 1.6%. The M6 pitch moves the drop by 0.001 points, so the M6
straps were not what bounded it. The same check pointed out that the bump
sources of ``signoff/bitonto_rrb.toml`` still described an older outline
(542.592 x 253.8 um), and commit ``dcabd40`` regenerated them for T28's die.

Global route
------------

T28 is ``make final-bitonto_rrb`` on commit ``19c2fab`` in the main build
folder, from synthesis, on P30's partition. After the tree repair, setup is
-79.7 ps at SS on placement parasitics (T26: -55.6 ps), with 5,816 hold
buffers in func and 67 in shift. Its global route at 0.15 kept its overflow
through all 20 congestion passes, at about four minutes a pass, then lifted
the trunk's rule from ``clock_tap1_clk`` (GRT-0273) and started 20 more.
T28 was stopped there, after 60 minutes.

Runs X3 and X4 routed T28's tree database globally in a scratch session that
repeats the route stage's global route (the same commands, 3 threads) at
0.10 and 0.20. X4 was stopped in its 14th pass to free memory for the
detailed route. X3 finished in 31 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2114622        795916           37.64%             1 /  0 /  7
   M4             2025499        887266           43.80%             1 /  0 /  9
   M6             2037182        950872           46.68%             1 /  0 / 24
   Total         12604636       4586106           36.38%             3 /  2 / 45
   worst slack max -655.11
   tns max -80190.20

Its 44 markers lie at y = 160 to 220 um over the three inner columns. Commit
``5fe700e`` sets the top's adjustment to 0.10.

Run X5 repeated X3 with every signal net whose pins span more than 60 um
(15,181 nets) marked as a clock net, so that the global router kept them
on M4 to M7. Setup improved from -655.1 to -521.1 ps and TNS from -80.2 to
-16.7 ns, because the long nets no longer detour on M2 and M3 (see the
record of the T27 paths), but the upper layers cannot hold them:

.. code-block:: text

   M2             2114622        397018           18.77%             0 /  0 /  0
   M4             2025499       1111357           54.87%            10 /  1 / 102993
   M6             2037182       1125751           55.26%             9 /  1 / 43994
   Total         12604636       4550655           36.10%            21 / 19 / 172522

The band's horizontal demand is therefore larger than M4 and M6 can carry,
and the rest must run on M2 and M3 among the cells, which is where the
detailed router fails.

Detailed route (run T29)
------------------------

T29 ran the route stage's detailed route (``ROUTE_RESUME=detail``, 8
threads) on X3's global route, in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - T27 (0.05)
     - T29 (0.10)
   * - Violations after pass 1
     - 219,379
     - 145,865
   * - Violations at 40% of pass 1
     - 92,593
     - 62,466
   * - Time of pass 1
     - 53 min
     - 48 min
   * - Peak memory
     - 32.4 GB
     - 31.8 GB
   * - Wire length after pass 1
     - 2,666,744 um
     - 2,652,455 um
   * - Violations after pass 2
     - not run
     - 68,884 (52 min, peak 33.6 GB)
   * - Violations after pass 3
     - not run
     - 60,907 (38 min)

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0      2  11250   1078  10389    335  11455    251   2548     57    789     10     37
   eolKeepOut           0      0  18834      0  10952      0  18597      0   2402      0    456      0     21

The second pass halved the count, where T25's second pass had taken a
fifth off by its middle. Its 43,638 markers still lie in the band: 38,387
of them (88%) between y = 120 and 180 um, on M2 to M4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   3656    367   5269    150   6053     84    691     29    316     10     15
   eolKeepOut           0   7667      0   5774      0  11706      0   2134      0    473      0     21

The third pass took only 12% off. At that rate the later passes would not
clear the band within the stage's time-out, so T29 was stopped at the start
of its fourth pass, 2 hours 20 minutes into the route.

The band therefore needs fewer horizontal wires or more height. The die
goal leaves no height at the current partition outline. A narrower and
taller partition outline would give a taller band in the same die area but
reruns the partition, and fewer crossbar wires would be an RTL change after
the freeze.

Not run
-------

T29 has no final database, so no sign-off check, flat timing, clock report
or picture was run on it. The grid fix is shown by ``check_power_grid`` on
the tree database, not yet by sign-off's ``grid`` check.
