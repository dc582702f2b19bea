Design review
=============

The plan of Bitonto-RRB was reviewed against the requirements before any
design work. Concrete cases were worked through it by hand (area and pin
counts against the floorplan, timing budgets across the levels and
corners, the clock and power plans, and the replay hazards), and only
faults with a failing case were kept. The table gives each fault with the
fix now in the Specification and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port 0 replays line S in bank 3 and S+1 in bank 4. S waits a cycle
       behind port 1 while S+1 finds bank 4 idle. Both are then granted in
       one cycle and OR their data on port 0's return bus.
     - High
     - Fixed read slots (bank b serves port (t - b) mod 4 in cycle t), one
       read a cycle per port timed to its slot, no write in a read slot
     - Return-bus assertion in ``rrb_bank_pair`` in ``workload`` and
       ``two_port_replay``, protocol models
   * - R2
     - An aged write could beat a rewind's first read, or a stale read of
       the earlier replay could sit ahead of it. The first replayed beat
       then came at 14 to 17 cycles against 13.
     - High
     - Read slots bound the first read's wait to 3 cycles, and reads issued
       before a rewind are discarded on return
     - ``nak_storm``, ``nak_replay_cycles`` at most 13
   * - R3
     - A replay reaches a frame arriving at line rate while three other
       ports replay. Its second line waits about 7 cycles to commit and
       reaches egress inside the frame, 8 cycles late.
     - High
     - A caught frame starts at egress only with a lead of
       ``CATCH_LEAD`` = 23 committed lines or when all lines are committed,
       its length taken from the live ingress state
     - ``catch_up`` with a no-underrun assertion, protocol models
   * - R4
     - A bank pair's enable flop starts at 0, its gate passes no edge
       during reset, and random queue bits return a done pulse over an
       unwritten line.
     - High
     - Every regional and synthesis gate is forced on during its domain's
       reset, which lasts the reset pipeline plus two edges
     - Four-state reset simulation, gate-level simulation of sign-off
   * - R5
     - One 14-line frame ends in pair 2, then the port is idle. Because the
       pair's gate follows only arriving requests, the last write does not
       reach the macro, and a later replay of that frame stalls.
     - High
     - The pair's gate is on while a request arrives, an entry is held or
       any later stage is valid
     - ``short_frame``
   * - R6
     - The ``csr_`` bus was timed on cfg_clk in a partition that has no
       cfg_clk. A clear-on-read counter clears twice, and a one-cycle
       answer can fall between cfg edges and hang the read.
     - High
     - ``rrb_csr`` and the ``csr_`` bus run on core_clk, and the AXI4-Lite
       slave hands each access over on the aligned core edge
     - ``csr_access``, ``reset_cfg``, ``reset_core``
   * - R7
     - A 16 um channel gives a bank pair 1,344 um² for about 1,380 um² of
       cells. Moving the entries into the band puts about 2,990 nets on
       about 2,900 tracks at the pair's edge.
     - High
     - Channel of 32 um, which makes a pair 98.5 um wide at about half
       density
     - Floorplan check, global route at the top
   * - R8
     - A pair draws 16 mW over 82.5 x 84 um, about 2.3 W/mm². With
       sources every 50 um the pool drops about 1.9%, over a top share of
       1.5%.
     - Medium
     - Sources every 25 um over the macro row, wider M8 and M9 there, and
       a split of 1.6% at the top and 0.4% in a partition
     - Static IR run on the top's floorplan grid, then sign-off IR at both
       levels
   * - R9
     - The ingress budget of 400 ps was given to both levels. About 130 ps
       of top wiring between die pin and partition pin leaves the top about
       108 ps short on ``ing_ready``.
     - Medium
     - The partition's budgets are the top's less the top wiring
       (``ing_*`` about 550 ps each way)
     - Flat timing script at SS and FF, sign-off port budgets at the top

Second review
-------------

The revised plan was reviewed again in the same way. Four more faults were
found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - The window was the round trip alone. On a 300 ns link it is 234
       lines, less than one 9600-byte frame, and ingress hangs. A long link
       loses line rate while the last frame waits for its ACK.
     - High
     - Window of the round trip plus two MTUs, and enable refused when the
       region holds fewer than two MTUs
     - ``long_link``
   * - R11
     - After a core reset alone the port restarts its sequence numbers
       while the far end keeps its numbers, and nothing realigns them.
     - High
     - Link start after each enable, and therefore after each core reset
     - ``link_start``
   * - R12
     - The top's IR check counted no current for the four partitions and
       read low.
     - Medium
     - Each ``rrb_port``'s full-load power is counted in the top's IR
       check and in the floorplan grid check
     - Static IR run on the top's floorplan grid, sign-off IR at the top
   * - R13
     - A core reset during a register access left the AXI4-Lite master
       waiting for a response that never came.
     - High
     - Accesses accepted before or during a core reset end with SLVERR,
       and a cfg reset cancels an access handed to the core
     - ``reset_core``, ``csr_access``

Results
-------

Each finding has a test or a run, and the table says where that run is still
open or has not been made. The testbench figures come
from ``signoff run --only design,bench,coverage,mutants`` at both levels,
the layout figures from the runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - ID
     - Test or run
     - Result
   * - R1
     - Return-bus assertion in ``workload`` and ``two_port_replay``, and
       sign-off gate-level runs (runs P6, T4)
     - Holds in every run at both levels. The gate-level runs of the
       partition pass from random, all-ones and seeded starts once the
       assertion waits for the first reset.
   * - R2
     - ``nak_storm``, ``nak_replay_cycles``
     - Passes with 12 cycles against 13
   * - R3
     - ``catch_up`` with its no-underrun assertion
     - Passes
   * - R4
     - Four-state reset simulation (``scripts/reset_xcheck.sh``, in CI), and
       sign-off gate-level runs from random starts (runs P6, T4)
     - No control output unknown after reset. The partition's 24
       gate-level runs pass, and the top's 24 pass since the partition's
       assertions wait for a core reset held for eight edges (run T4).
   * - R5
     - ``short_frame``
     - Passes
   * - R6
     - ``csr_access``, ``reset_cfg``, ``reset_core``
     - Passes
   * - R7
     - Floorplan check (in CI), and global route of the top (runs T3, T4,
       T5, T6)
     - The floorplan check passes. The top's global route overflowed by
       32,771 (M4 18,476 and M6 11,568) at the die centre, where the pool
       bus gathered the bank data and the write broadcasts. With the read
       return built as chains along the band it overflows by 17,180, in
       the upper halves of the two inner pair channels, where the write
       broadcasts cross over the banks, and with each broadcast buffered
       at the foot of every channel by 802 (run T6). Open.
   * - R8
     - Static IR on the top's floorplan grid with the plan's bumps
       (``make top-ir-floorplan``, run IR1), and sign-off IR of the partition
       (run P6)
     - 1.244% of 0.63 V at the top against its 1.6% share, and 0.19% in
       the partition against 0.4% (0.22% in run P30 on the current RTL). The top's sign-off IR reads 0.90%
       (6.3 mV) in run T4 and passes.
   * - R9
     - Flat timing of both final netlists with their parasitics
       (``make flat-timing``, run T4), and sign-off port budgets
     - Setup -413.3 ps and hold -115.7 ps at SS in ``func``, and hold
       -852.3 ps at SS in ``shift``. The worst boundary setup is -371.2 ps
       into the partitions and -177.6 ps out of them. Open.
   * - R10
     - ``long_link``
     - Passes
   * - R11
     - ``link_start``
     - Passes
   * - R12
     - Static IR on the top's floorplan grid, with each partition drawing
       its 25.4 mW from sign-off (runs IR1, P6)
     - 1.244%, passes
   * - R13
     - ``reset_core``, ``csr_access``
     - Passes

Closure review
--------------

The first full pass (runs P6 and T4) showed five more faults in the plan's
clock, hold, scan and pool layout, each with the run that found it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Delay chains balanced the pair gates and the top's registers to the
       partition's 370 ps behind its pin, so the top's registers sat near
       690 ps and the gated write registers at 1,135.9 ps against the
       595 ps cap (run T4).
     - High
     - The partition's gate stands at its clock pin, the trunk is a
       planned H-tree to eight equal gate inputs, and every region has one
       tree target. The top still reaches that target with delay buffers
       at its register groups' roots, and its bank macro clock pins miss
       the budget. Open.
     - ``make clock-arrivals`` (run C1)
   * - R15
     - Every partition input had a minimum input delay of 0, so hold
       repair put up to six buffers on each ingress input, which filled the
       rows under the north pins and slowed the detailed route (runs P10,
       P11).
     - Medium
     - Minimum input delays from what the top launches: 30 ps on
       ``ing_*`` and 10 ps on the register-fed inputs (Specification, Port
       budgets)
     - Flat timing at FF, not yet run on databases with these budgets
   * - R16
     - The receive chain's last flop sits on the early receive tree, so its
       ``scan_out`` changed about 950 ps before the top's reference and
       missed output hold by 572.1 ps in ``shift`` (run T4).
     - High
     - A lockup latch ends each receive chain, and shift hold then needs no
       buffers in the partition (run S1)
     - Scan shift simulation (run S1). Shift-mode sign-off not yet run
   * - R17
     - The ingress input register was gated by ``ing_valid`` itself, whose
       gate clock arrives ahead of the registers' and cost 75 ps of the
       pin's budget (run P9).
     - Medium
     - The registers loaded from ``ing_valid`` stay ungated behind enable
       muxes
     - Bench, and timing of run P15
   * - R18
     - All 1,024 write broadcast bits climb every pair channel, whose feet
       overflow at global route (run T6).
     - High
     - Write entries in the band under each pair (run T10). The band then
       overflows by 8,091 at its column boundaries (run T11). Three bits in
       four of the read return pass over the banks on M6 instead, which
       leaves 175 (run T14). Open.
     - Global route of the top

Cases that held
---------------

These cases were worked through the plan and found sound:

* line rate and bank load (69% at 8 banks, 93% at 6),
* region size against round trip,
* descriptor count and sequence width,
* receive clock period at +100 ppm and the drain rate of the crossing,
* a one-sided receive reset of the crossing (``reset_rx``),
* a late ACK during a replay and a timeout racing an ACK (``lossy_link``),
* the window compare of out-of-window ACKs and NAKs (``lossy_link``),
* shift mode with synchronous resets,
* outline and partition fill,
* pin counts per edge,
* insertion estimates and gate-enable slack,
* crossing the pool in one cycle.
