Verification
============

The block is verified at its pins by one self-checking testbench,
``rrb_tb``, written from Interface. A reference model predicts every
egress beat and register value from the traffic that the testbench
drives, and a far-end model for each port plays the other side of the
link. The partitions are tested where they stand, so the same testbench
serves both levels (``dut.u_port0`` for ``rrb_port``). The testbench runs
under Verilator in the ``signoff`` command, which also draws mutants from
the RTL and replays every run on the netlists.

Runs
----

Each run is a line of ``plusargs`` in the design description. Together
they simulate about 87 us and take under 3 s of wall time.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``workload``
     - All four ports write and replay at once; reports
       ``line_rate_permille`` and ``nak_replay_cycles``
   * - ``nak_storm``
     - All four ports rewind at once to frames that start in one bank
       while writes are held there, then a second NAK during the replay
   * - ``catch_up``
     - A replay catches a frame still arriving while three ports replay
       at full rate; no underrun inside any frame
   * - ``short_frame``
     - One short frame to one bank pair, idle, then a NAK of that frame.
       Then frames of eight and one lines back to back in live mode, with
       the egress at line rate in every port
   * - ``csr_access``
     - Back-to-back AXI4-Lite accesses of every port's clear-on-read
       counters, enable refusal, DECERR and SLVERR
   * - ``two_port_replay``
     - Two ports replay sequentially at once; an ACK that covers frames a
       timeout replay has not yet read
   * - ``reset_core``, ``reset_cfg``, ``reset_rx``
     - Each domain's reset alone in mid-traffic, with an access or beat in
       the first cycle after it ends, and a core reset during an access
   * - ``link_start``
     - A core reset alone while the far end keeps its sequence number, with
       stale ACKs in flight and a stale link-start echo
   * - ``long_link``
     - A long round trip with a 9600-byte MTU; ACKs of frames that are
       still arriving, then each window filled without ACKs (descriptor
       limit on port 0, lines on port 1)
   * - ``lossy_link``
     - Dropped and corrupted frames, lost ACKs and NAKs, replay timeouts,
       then one-line frames at line rate, a NAK outside the window in
       every idle receive cycle, and replays of one- and two-line frames
   * - ``frame_mix``
     - Frames of 1, 2, 3, 4 and 8 lines, each followed by a one-line
       frame, at line rate on all four ports, first live and then during
       a replay. Not in any run list yet (see Line rate under short-frame
       mixes)

The design file holds twelve runs, the most that the ``signoff`` command
allows. Further runs and seeds go into the ``[[extra_bench]]`` lists of
the two sign-off configurations, where they count for coverage and
mutants but not for the bench check. A run there must pass without a
mutant, because coverage and mutants both stop with an error otherwise.

Assertions in the RTL check that a port's read return bus is driven by at
most one bank in a cycle, that reads are issued only in their slot and
only of committed lines, and that credits and write entries never
overflow.

Results
-------

The figures below come from ``signoff run --only design,bench,coverage,mutants``
at both levels on the RTL of the commit that the README names.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - ``line_rate_permille``
     - 1000 or more
     - 1000
   * - ``nak_replay_cycles``
     - 13 or less
     - 12
   * - Line and branch coverage, ``bitonto_rrb``
     - 90% each
     - 98.5%, 97.4%
   * - Line and branch coverage, ``rrb_port``
     - 90% each
     - 99.0%, 98.0%

The mutant figures are in the next section.

The testbench of commit ``5c882eb``, which adds ``frame_mix``, gives the
figures below on the RTL of commit ``0389be4``. The runs are those of the
design file and of the ``[[extra_bench]]`` lists, without ``frame_mix``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/rrb_port.toml --only
       design,bench,coverage,mutants -j 3``
     - Every check passes. 12 bench runs plus ``two_port_replay`` seed 1
       for coverage and mutants, 99.0% of lines and 98.2% of branches,
       29 of 30 mutants over all modules and 18 of 20 in control logic
   * - ``signoff run signoff/bitonto_rrb.toml --only design,bench -j 3``
     - Design and bench pass, 12 runs, ``line_rate_permille`` 1000 and
       ``nak_replay_cycles`` 12

The partition's survivors are ``busy`` stuck at 1 and ``quiet`` stuck at 0
in ``busy``, both equivalent at the pins (see the table of survivors), and
the ``op_write`` constant in ``take_write`` (see The op_write survivor).

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 in control logic
at each level. The table gives the caught counts of
``signoff run --only lock,design,bench,coverage,mutants -j 2`` at each
level. The first column is the testbench and RTL of commit ``4a99b9e``. The
second is this testbench on the RTL with the three faults of the next
section fixed. At the top it includes two more seeds of the same testbench
(``lossy_link`` seed 1 and ``two_port_replay`` seed 8), which the top's
sign-off configuration runs as an extra bench, because the design file
holds twelve runs, the most that the check allows. The design's own twelve
runs catch 25 of the 30 at the top, which is what a release counts.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Goal
     - Commit ``4a99b9e``
     - Fixed RTL
   * - ``rrb_port``, all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - ``rrb_port``, control
     - 14 of 20
     - 16 of 20
     - 18 of 20
   * - ``bitonto_rrb``, all modules
     - 26 of 30
     - 26 of 30
     - 27 of 30 (25 by the design's own runs)
   * - ``bitonto_rrb``, control
     - 14 of 20
     - 18 of 20
     - 18 of 20

With the fixed RTL, the partition's new survivors are a constant bit of
``op_write`` inverted in ``take_write`` and ``buffer_sof`` stuck at 0 in
``head_lead``. The first now only delays a descriptor write, because the
admission rule no longer lets the queue overflow. The second is caught by
``two_port_replay`` seed 8 at the top. At the top, bit 24 of port 3's
``queue_data`` stuck at 0 is caught by ``lossy_link`` seed 1. The other
top survivors are those of the table below.

The survivor ``~incoming`` stuck at 0 in ``empty`` (``rrb_port_desc.sv``)
reports a descriptor queue as busy whenever its parity's frame has just
ended, so the first beat of the frame after a one-line frame waits one
cycle even when the queue has drained. The last phase of ``short_frame``
now catches it. Each port sends frames of eight and one lines back to back
in live mode while the MAC is ready in 25 of 36 cycles, and the testbench
requires every ready cycle of a 3,600-cycle window to carry a line. The
unmutated RTL carries 2,500 lines of 2,500 on every port. With the mutant
written into the RTL by hand, every port carries 2,316 lines or fewer (926
permille). On commit ``3a90e7b``, ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` on ``rrb_port`` passes every
bench run and catches 29 of 30 mutants over all modules and 18 of 20 in
control logic with the design's own runs. ``short_frame`` catches the
mutant, and the survivors left are ``busy`` stuck at 1, ``quiet`` stuck at
0 in the ingress term of ``busy`` and the constant bit of ``op_write`` in
``take_write``. The same run gives 99.0% of lines and 98.2% of branches.

Every survivor of the first column is listed below with the check that
now catches it, or with the reason that no check at the pins can. The
draw comes from the RTL, so a change to ``rtl/`` can bring other
mutants. None was removed by changing the design or the draw.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Outcome
   * - ``rrb_port``
     - ``nak_hit[0]`` stuck at 0 in ``keep_op`` (``rrb_port_desc.sv``), so a
       NAK read on the even macro can drop the operation waiting there
     - Caught by ``lossy_link``. A NAK outside the window arrives in every
       idle receive cycle under frames of 1 to 16 lines, and each one reads
       a descriptor macro while writes and freeing reads wait.
   * - ``rrb_port``
     - ``~latest_closed`` inverted in ``walker_want``
       (``rrb_port_retry.sv``), so the lines of the newest frame are freed
       while it is open, by a descriptor not yet written
     - Caught by ``long_link``. Port 1's far end acknowledges six frames of
       64 lines or more as their first beat leaves, which Interface allows
       for any admitted frame. Port 1 then fills its window without ACKs,
       and the testbench checks that admission stops only when the window
       is full.
   * - ``rrb_port``
     - a constant bit of ``op_write`` inverted in ``take_write``
       (``rrb_port_desc.sv``), which holds a descriptor write back behind a
       read
     - Caught by ``lossy_link``. One-line frames at line rate with every
       frame acknowledged fill the descriptor queue, which the mutant lets
       overflow. It survives on the RTL with the fixed admission (see The
       op_write survivor).
   * - ``rrb_port``
     - ``busy`` stuck at 1 (``rrb_port.sv``), and ``quiet`` stuck at 0 in
       the ingress term of ``busy``
     - Equivalent at the pins. The partition gate stops edges only at
       registers that hold their value while ``busy`` is low, so a gate
       that stays open changes power alone. Only the idle power check can
       show it, and it is not part of the mutant run.
   * - ``bitonto_rrb``
     - bit 24 of ``queue_data`` stuck at 0 (``rrb_port_desc.sv``, port 3),
       which clears bit 3 of the byte count of a queued descriptor
     - Caught by ``lossy_link``. The one-line frames make descriptor
       writes queue behind each other, and replays of those frames read
       the byte count back from the macro.
   * - ``bitonto_rrb``
     - ``busy`` stuck at 1 (``rrb_port.sv``, port 0)
     - Equivalent at the pins, as in ``rrb_port``.
   * - ``bitonto_rrb``
     - reset value of ``settle`` inverted (``rrb_port_csr.sv``, port 1)
     - Equivalent at the pins. ``settle`` only keeps the partition gate
       open, so the gate stays open for one more edge after a reset.
   * - ``bitonto_rrb``
     - ``state_q[1]`` inverted in the accept condition that loads
       ``write_q`` (``rrb_csr.sv``), so ``write_q`` keeps its reset value
     - Equivalent at the pins. ``write_q`` only selects how a port's answer
       is taken. The register file forwards to a port only the offsets
       0x00 to 0x3C, which are all mapped, so a port answers every write
       with ``csr_rdata`` zero and the response is OKAY with zero data
       either way. The proof cannot see this because it cuts out the port
       instances.
   * - ``bitonto_rrb``
     - ``!free_valid`` inverted in the abort of ``free_beat``
       (``rrb_port_egress.sv``, port 1)
     - Equivalent unless the egress underruns, shown by reasoning and not
       by proof. The abort beat that the mutant loses is needed only when
       the egress register would go empty inside an open frame, which the
       no-underrun rule excludes and every run checks. The case that it
       adds needs a probe beat while a frame is open at the pins, and
       probes leave only between frames.
   * - ``bitonto_rrb``
     - the first stage of port 1's receive reset synchronizer never reset
     - Not caught. The receive reset ends one ``rx_clk1`` edge early, so a
       word sampled on the second edge after the release is dropped and
       counted in ``RX_DROPPED`` instead of ignored. Interface lets every
       word of the first 16 cycles after the release be dropped and
       counted, so no check drawn from it can tell the two apart.

The op_write survivor
~~~~~~~~~~~~~~~~~~~~~

Mutant 108 of the partition's draw inverts the index of ``op_write[m]`` in
the odd macro's ``take_write`` (``rrb_port_desc.sv``, line 115), which then
reads ``op_write[0]``. The odd macro takes no queued descriptor write in a
cycle in which it performs a read while the even macro holds a write, so
that write leaves its queue one cycle or more later. Reads of a queued
index take their data from the queue, and the admission counts the queued
writes, so every descriptor stays correct and the queue never overflows.
At the pins the mutant can only delay the admission of an odd frame after
a one-line frame.

Specification, NAK to first replayed beat, lets a descriptor write wait
only behind NAK reads of its own macro, and lets ingress stall between
frames only while such reads keep it waiting. The mutant breaks that rule
without any NAK, and the pins would show it as ingress below line rate
when one-line frames alternate with short frames. ``frame_mix`` measures
exactly that, but it fails on this RTL without the mutant, so the mutant
check cannot count it. Note that the unmutated ``take_write`` already lets
a waiting read go ahead of a queued write unless the queue is full, while
the Specification places the replay's reads after the write.

The mutant is not equivalent at the pins. It was written into a copy of
the RTL by hand, and ``frame_mix`` seed 13 was run on both copies. Port 0
gives the figures below (lines of 2,500, ingress then egress). The other
windows of port 0 are equal. The other ports differ by at most 8 lines in
the same windows, and port 2 also by one egress line at 8+1 during the
replay. Every window that differs is below line rate on both copies.

.. list-table::
   :header-rows: 1

   * - Frames and mode
     - RTL of ``0389be4``
     - With mutant 108
   * - 1+1, live
     - 915, 922
     - 923, 930
   * - 1+1, replay
     - 784, 838
     - 783, 842
   * - 2+1, replay
     - 1,059, 1,060
     - 1,059, 1,059
   * - 3+1, replay
     - 1,439, 1,444
     - 1,439, 1,448

A temporary variant of ``frame_mix`` placed the long frames on odd and
then on even sequence numbers, with frames of 4 to 10 lines each followed
by a one-line frame. It gave the same counts with and without the mutant
in all 56 windows and ports, live and during a replay. None of the windows
that meet line rate on this RTL tells the two apart. Once ``frame_mix``
passes, add it to both ``[[extra_bench]]`` lists and run the mutant check
again. Whether it then catches the mutant depends on the fixed RTL, which
may also change the draw.

Faults found by the testbench
-----------------------------

The last two phases of ``lossy_link`` failed on the RTL of commit
``4a99b9e`` at both levels, and a third fault showed in the same run once
the first was fixed. All three are fixed, and ``lossy_link`` passes at both
levels.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - What was seen and its cause
     - Rule broken
     - Fixed in
   * - Frames of one and two lines at line rate, 3% of frames lost, so
       that replays carry short frames
     - From cycle 10,641 port 0 replayed frame 1506 with the data and byte
       count of frame 1507 (``frame 1506 bytes 20, expected 23``), and
       the frames after it followed shifted by one. In cycle 10,623 a NAK
       read held the replay's descriptor fetch on the odd macro, and the
       next fetch, on the even macro, was taken in the same cycle. Both
       were performed in cycle 10,624 and shared the one done pulse and the
       one return register, so the replay counted one fetch still in flight
       and dropped the next descriptor as a stale one. The same loss made
       the stale-NAK phase after it miss replay timeouts on ports 2 and 3
       and stop on ``a_no_overwrite`` at 12,985 ns.
     - A replayed beat equals the written beat, with the same ``bytes``
       and ``seq`` (Interface, Egress)
     - ``603c480``: while a read waits behind a NAK read, the other macro
       takes no read
   * - The same phase, once the fault above is fixed
     - At cycle 11,104 port 2 sent a probe beat ahead of the first
       replayed beat (``probe ahead of the first replayed beat``). The probe
       request rose in the NAK's own cycle, and the egress blocked probes
       only from the cycle after the rewind.
     - A probe is never sent ahead of the first replayed beat after a
       rewind (Interface, Round trip, window and timeout)
     - ``aab024e``: the rewind cycle itself also holds the probe
   * - A NAK outside the window in every idle receive cycle, under
       one-line frames at line rate
     - In a temporary variant with this phase straight after the lossy
       traffic, on the RTL with the two fixes above, a descriptor write of
       port 2 met both entries of its macro's queue full at cycle 7,539,
       and the replays that followed had wrong lengths and byte counts. The
       ingress admitted the next frame of a parity from a room flag
       registered from the queue of the cycle before, which did not count
       the two earlier writes of that parity still inside the ingress. With
       a NAK read on that macro in each cycle, neither drained.
     - A descriptor write that meets NAK reads waits, and the port holds
       ingress between frames until it drains (Specification, NAK to first
       replayed beat)
     - ``e5f7ca4``: the ingress counts the queued writes, the write
       arriving and the one in its input register, and takes no drain for
       granted

The assertion ``a_queue_room`` in ``rrb_port_desc`` now fails when a
descriptor write meets a full queue. It fires at cycle 7,539 in the
variant above without the third fix. Note that the committed order of the
phases no longer reaches a full queue once the first fault is fixed, so
only that variant exercises the third fix. A phase in that order is still
needed in ``lossy_link`` to keep it covered.

With the fixes in, the mutant check runs with the whole testbench.
``signoff run --only lock,design,bench,coverage,mutants -j 2`` on commit
``e5f7ca4`` gives these figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Coverage, lines and branches
     - Mutants, all modules
     - Mutants, control
   * - ``rrb_port``
     - 99.0%, 98.0%
     - 29 of 30
     - 18 of 20
   * - ``bitonto_rrb``
     - 98.5%, 97.4%
     - 25 of 30, one short of the goal
     - 18 of 20

Three survivors are new against the Mutants table. The ``op_write``
constant in ``take_write`` (``rrb_port``) now survives, because the
admission keeps the queue from overflowing and the mutant only delays a
descriptor write. In port 3 of ``bitonto_rrb``, bit 24 of ``queue_data``
stuck at 0 is caught by ``lossy_link`` with seed 1, 2 or 6, and
``buffer_sof`` stuck at 0 in ``head_lead`` by ``two_port_replay`` with
seed 8. Those runs pass without a mutant, but their seeds are not in the
run list.

Seeds outside the run list
--------------------------

Seven seeds outside the run list failed on the RTL of commit ``038747f``.
Each was traced from its log and waveform. One was a fault of the RTL,
which is fixed, and the other six were races in the reference model or a
stimulus that did not reach its goal. None of the fixes loosens a rule of
Interface. Where Interface was silent, the rule is now written there.

.. list-table::
   :header-rows: 1

   * - Run
     - What was seen and its cause
     - Fix
   * - ``two_port_replay`` seed 1
     - Port 1 underran at cycle 2,870, beat 22 of frame 1253. The replay
       started the frame at cycle 2,837 with 13 committed lines, just as
       the ingress rate limit began to hold ingress for 11 cycles after a
       burst of 25 beats, and the MAC took a beat every cycle. The lead of
       12 lines did not count that hold.
     - RTL, commit ``ef213fe``: ``CATCH_LEAD`` is 23 lines (Specification,
       Frames still arriving). The reference model checks the same figure,
       and the seed runs as an extra bench at both levels.
   * - ``lossy_link`` seeds 5, 7 and 33
     - A ``TIMEOUTS`` read reached the port between the timeout (cycle
       3,397 of seed 5, port 2) and its first replayed beat ten cycles
       later, so it held the timeout, and the next read held one less. The
       reference model learns of a timeout only at egress.
     - Reference model: a read in that span may hold the timeout, and an
       ACK or NAK that overtakes a fired timeout leaves it as a possible
       event.
   * - ``csr_access`` seed 12
     - A NAK arrived at cycle 7,007, after ``GLOBAL_CTRL`` was cleared and
       before port 3 reached its frame boundary. The port counted it in
       ``NAKS``, and the reference model discarded it.
     - Reference model and Interface (Registers): ACKs, NAKs and timeouts
       act and count until the port stops at the frame boundary.
   * - ``csr_access`` seed 1
     - Port 1 took a probe at cycle 6,412, the cycle in which a NAK left the
       receive crossing, into the egress skid register behind a last beat
       that ``egr_ready`` held. The probe left right after that beat, one
       cycle later than the reference model allowed.
     - Reference model and Interface (Round trip, window and timeout): a
       probe taken by that cycle leaves at once or right after the beat
       that waited at the pins.
   * - ``long_link`` seed 3
     - Port 0 stopped admission at 334 unacknowledged frames because the
       lines of the 300-line frames sent before the switch to one-line
       frames still filled its window.
     - Testbench: the descriptor limit test starts only when every
       unacknowledged frame is short, and waits for ACKs still on the link.

The wider sweep ran seeds 1 to 40 of every run, 480 runs, two at a time,
with ``verilator`` on the testbench of commit ``2377fb7`` and the RTL of
commit ``ef213fe``. It found two more races of the reference model, now
fixed (``catch_up`` seed 14, where the first beat of the NAKed frame in the
cycle after the NAK still belonged to the replay before it, and
``csr_access`` seed 28, a NAK in the cycles after the reference model had
stopped a disabled port). These runs still fail:

.. list-table::
   :header-rows: 1

   * - Run and seeds
     - Result
     - Status
   * - ``workload`` seeds 13, 17, 24, 30, 31, 32, 34, 35 and 40
     - ``line_rate_permille`` of 998 or 999, on the replay side of one
       port (2,495 of 2,500 lines on port 1 of seed 13)
     - Each passes with a lead of 12 lines. A replay that reaches a frame
       still arriving now waits for 23 committed lines, and the egress is
       idle for a few offered cycles. Not yet traced further. The run list's
       ``workload`` seed 1 measures 1000.
   * - ``two_port_replay`` seeds 3, 14 and 16
     - ``the ACK covered no frame that the replay had still to send``
     - The stimulus of the second phase misses its goal. Each passes with a
       lead of 12 lines. Not traced.
   * - ``reset_cfg`` seed 17
     - ``frame 3392 at egress, expected 3400`` on port 2
     - Passes with a lead of 12 lines. Not traced.

With the lead of 23 lines, ``signoff run signoff/rrb_port.toml --only
design,bench,coverage,mutants -j 2`` on the RTL of commit ``ef213fe`` and
the testbench of commit ``2377fb7`` passes its bench (16 runs with the extra
bench), covers 99.0% of lines and 98.2% of branches, and catches 29 of 30
mutants over all modules and 17 of 20 in control logic. The survivors are
``busy`` stuck at 1 and ``quiet`` stuck at 0 in ``busy``, both equivalent
at the pins as above, the ``op_write`` constant in ``take_write``, and one
new one: ``~incoming`` stuck at 0 in ``empty`` (``rrb_port_desc.sv``),
which reports a descriptor queue as empty while a write arrives. It still
needs a test. ``buffer_sof`` stuck at 0 in ``head_lead`` is no longer a
survivor at this level. At the top, ``signoff run
signoff/bitonto_rrb.toml --only design,bench,coverage,mutants -j 4`` on the
testbench of commit ``4f8e19b`` passes its 20 runs, covers 98.5% of lines
and 97.6% of branches, and catches 26 of 30 mutants over all modules (26 by
the design's own runs) and 18 of 20 in control logic. Its survivors are the
``write_q`` accept condition, the receive reset synchronizer's first stage,
``busy`` stuck at 1, ``buffer_sof`` stuck at 0 in ``head_lead`` of port 3,
``!free_valid`` in ``free_beat`` and the reset value of ``settle``.

Line rate with short frames
---------------------------

Frames of two to four lines that alternate with one-line frames did not
reach line rate on the RTL of commit ``0389be4``. A temporary variant of
the testbench, kept outside the repository, shows this. Its extra run
sends frames of N lines on every port, each followed by a one-line frame,
with all four ports live and the MAC ready in 25 of 36 evenly spaced
cycles. After 400 cycles it counts, for 3,600 cycles, the lines taken at
ingress against the 2,500 that line rate allows. For the replay case it
starts as ``workload`` does, with one lost frame per port and a replay
that lasts, and opens the window 144 cycles after every port replays. It
also traces the admission terms of port 0 cycle by cycle.

The trace showed three causes, each hiding the next:

* In live mode ``desc_ok`` stayed high and ``admit`` held ready low. The
  freeing walker read one descriptor at a time and freed one frame every
  four cycles, so acknowledged lines piled up until the window was full.
  Port 0 then took one frame pair every eight cycles, which is 3, 4 and 5
  lines for the three mixes (1,351, 1,800 and 2,250 lines). With 35
  acknowledged frames still held, ``used`` stayed at the window less the
  MTU.
* During a replay the replay itself fell behind. The frame after a
  one-line frame waited a cycle for its start flag, missed its bank slot
  and waited four cycles more. The replay sent 3 lines in 7 cycles, 4 in
  8 and 5 in 9, and its held lines filled the window.
* With both fixed, one-line frames alone met the admission count of
  descriptor writes, and ``desc_ok`` held ready low two cycles in six
  (952 permille).

Commit ``0156806`` lets the walker keep three reads in flight, registers
the replay's start flag for the frame after next, and gives each
descriptor write queue three entries (Specification, Descriptor accesses
and Descriptor write queue). The variant then gives these lines of 2,500
on port 0. With the fix the other ports are within three lines of port 0.
Line rate under short-frame mixes
---------------------------------

The line rate figure of ``workload`` uses frames of 1 to 32 lines drawn at
random, which hides a loss that appears when one-line frames alternate
with short frames. ``frame_mix`` offers every port frames of n lines, each
followed by a one-line frame (n+1 below), for n of 1, 2, 3, 4 and 8. The
source keeps ``valid`` high, the MAC is ready in 25 of every 36 evenly
spaced cycles, and the far end acknowledges each frame after 50 ns. Each
pattern runs for 400 cycles and is then measured over 3,600 cycles, in
which 2,500 lines are offered at line rate.

The patterns are then repeated during a replay. Before each window the far
end drops the fourth frame after the one that it expects, and the window
opens 144 cycles after the NAK has reached every port. The replay must
last through the window.

The pass rule is that of ``workload``. Lines moved over lines offered,
rounded to permille, must be 1000. Egress lines are counted against the
cycles in which ``egr_ready`` was high, and ingress lines against 2,500.
In live mode ingress moves at the pace of the egress, and the cut-through
path can hold up to four beats (``LIVE_SKID``) at either end of the
window, so the ingress count may fall short of 2,500 by that much.

``frame_mix`` is in no run list, because the coverage and mutant checks
stop when a run fails without a mutant. With it in the partition's
``[[extra_bench]]`` list, both checks ended in ERROR::

   error run: with no mutant on, run test=frame_mix,seed=13 of rrb_tb does
   not pass on the RTL as Yosys reads it: BENCH FAIL cycle 5622 port 0: 1+1
   lines, live: ingress line rate 366 permille

You run it by hand with the testbench that ``signoff`` builds. From the
project's root:

.. code-block:: sh

   signoff run signoff/rrb_port.toml --only design,bench --out build/so_bench
   build/so_bench/bench/obj/bench +test=frame_mix +seed=13 +period_ns=0.88889

It simulates 38 us in under 2 s and prints the counts of every port after
each window. Once it passes, add ``+test=frame_mix +seed=13`` to the
``[[extra_bench]]`` lists of both sign-off configurations.

On the RTL of commit ``0389be4`` with the testbench of commit ``5c882eb``
the run ends in ``BENCH FAIL 68 errors``. Port 0 moves the lines below, of
2,500 in each window (permille in parentheses). The other three ports are
within 3 lines of port 0.

.. list-table::
   :header-rows: 1

   * - Frames
     - Live, ``0389be4``
     - Live, ``0156806``
     - Replay, ``0389be4``
     - Replay, ``0156806``
   * - 2 and 1 lines
     - 1,351 (540)
     - 2,498 (999)
     - 1,082 (433)
     - 2,500 (1000)
   * - 3 and 1 lines
     - 1,800 (720)
     - 2,498 (999)
     - 1,800 (720)
     - 2,500 (1000)
   * - 4 and 1 lines
     - 2,250 (900)
     - 2,498 (999)
     - 2,040 (816)
     - 2,500 (1000)
   * - 8 and 1 lines
     - 2,498 (999)
     - 2,498 (999)
     - 2,500 (1000)
     - 2,500 (1000)
   * - 1 line
     - 900 (360)
     - 2,498 (999)
     - 800 (320)
     - 1,840 (736)
   * - 1 to 5 lines at random
     - 2,498 (999)
     - 2,498 (999)
     - 2,494 (998)
     - 2,500 (1000)

Permille of line rate is given in parentheses. Live, the egress carried
2,500 lines of the 2,500 ready cycles in every mix with the fix. The
figures that this section replaces (1,840 and 2,354 lines for frames of
three and four lines) came from an earlier variant that was not kept. This
variant gives 1,800 and 2,250 on the same RTL.

One-line frames alone still replay at about 72% of line rate, because the
fetch and the walker then need more than the one read a cycle that the
descriptor unit returns (Specification, Descriptor accesses).

On commit ``0156806``, ``signoff run signoff/rrb_port.toml --only
design,bench,coverage,mutants -j 3`` passes the bench (16 items) but fails
coverage and mutants, because the extra bench run ``two_port_replay`` with
seed 1 fails with ``the ACK covered no frame that the replay had still to
send`` at cycle 6,741. This is a miss of the stimulus, not of the RTL. The
port 3 phase releases the held ACKs and expects them to reach the far end
while the timeout replay is still in its first frame, which takes about
seven cycles. With frames freed sooner, the random frames fall so that the
replay starts with a frame of 6 lines and has already started the last
frame, 2779, when the ACK arrives. The RTL of commit ``0389be4`` started
with a frame of 25 lines and passed. The run stays in as a listed miss
until its stimulus makes the first replayed frame long enough. The other
extra runs of the top (``lossy_link`` seed 1 and ``two_port_replay``
seed 8) pass in the variant, and ``signoff run
signoff/bitonto_rrb.toml --only design,bench -j 3`` passes its 12 runs.

The coverage and mutant figures below come from the same command with a
temporary copy of the configuration, kept outside the repository, that
leaves out the extra bench, so they count the design's own twelve runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Coverage, lines
     - 98.96% (952 of 962)
   * - Coverage, branches
     - 98.18% (431 of 439)
   * - Mutants, all modules
     - 28 of 30, one more proved equivalent
   * - Mutants, control
     - 16 of 20, one more proved equivalent

The survivors are ``busy`` stuck at 1 and ``quiet`` stuck at 0 in
``busy``, both equivalent at the pins as listed under Mutants, the
``op_write`` constant in ``take_write``, and three new ones that each need a
test:

* ``nx_stepped`` stuck at 0 (``rrb_port_replay.sv``) brings back the
  four-cycle wait after a one-line frame in a replay. Frames of two lines
  and one line during a replay at line rate would catch it.
* ``incoming`` stuck at 0 in the ``room`` term of the last two entries
  (``rrb_port_desc.sv``) lets the ingress admit a write into a full queue.
  Only NAK reads on one macro in consecutive cycles under one-line frames
  fill the queue, and ``a_queue_room`` would then fire.
* bit 1 of ``walk_flight_n`` stuck at 0 where a stop sets ``walk_discard``
  (``rrb_port_retry.sv``) frees a frame from a read of the stopped link.
  It needs a port disabled while the walker has two reads in flight. The
  line that counts ``walk_discard`` down is also the one new line that no
  run reaches.
     - Live, ingress
     - Live, egress
     - Replay, ingress
     - Replay, egress
   * - 1+1
     - 915 (366)
     - 922 (369)
     - 784 (314)
     - 838 (335)
   * - 2+1
     - 1,304 (522)
     - 1,306 (522)
     - 1,059 (424)
     - 1,060 (424)
   * - 3+1
     - 1,787 (715)
     - 1,787 (715)
     - 1,439 (576)
     - 1,444 (578)
   * - 4+1
     - 2,250 (900)
     - 2,253 (901)
     - 2,000 (800)
     - 2,003 (801)
   * - 8+1
     - 2,497 (999)
     - 2,500 (1000)
     - 2,500 (1000)
     - 2,495 (998)

Every pattern from 1+1 to 4+1 misses line rate on both sides, live and
during the replay. The ingress holds the first beat after a one-line frame
until the descriptor writes of its parity have drained. At the end of the
replay windows of 1+1 to 3+1 the last replayed frame is only 23 to 27
cycles behind ingress, so the replay has caught up and its egress follows
the slow ingress.

At 8+1 the live windows pass, with ingress inside its allowance. In the
replay window of 8+1 the replay ends 122 to 127 cycles behind ingress and
still misses 5 ready cycles, so the loss is on the replay side. In a
temporary variant that ran only this phase, port 0 missed one ready cycle
every 936 cycles (cycles 2,268, 3,204, 4,140 and 5,076). The same variant with
frames of 5 to 10 lines, each followed by a one-line frame, reached 2,500
egress lines in live mode for every length. During a replay ingress stayed
below 2,500 lines for every length, with 2,160 to 2,242 lines at 5+1 and
2,494 to 2,497 at 10+1 over four runs of the variant.

Other known weaknesses
----------------------

* The assertions inside ``rrb_port`` (read slots, committed reads, one
  return, credits, entries) are enabled by the core reset input, which
  the testbench holds from time zero. In a run that starts from random
  state without that reset they could fire on the first edges, as the
  pool's assertions did before they were made to wait for the first
  reset.
* The testbench never toggles ``scan_clk`` or ``scan_en``. Shift mode is
  checked by the scan shift simulation of the netlist instead.
* The caught-frame case forces a held bank only with high probability,
  not in every seed.
* Interface, Resets, says that each reset lasts at least four cycles
  of its clock after the pin is released. A word sampled on the third
  ``rx_clk`` edge after the release is already counted in ``RX_DROPPED``
  on this RTL. This was seen with a temporary variant of ``reset_rx``
  that placed one word on each of the first six edges after port 1's
  release.
* The seed sweep below still fails 13 of 480 runs on the RTL of commit
  ``ef213fe``, and the changed lead is the cause of some of them. They are
  listed there.
* The committed testbench does not run the short-frame mixes of Line
  rate with short frames, so only the temporary variant measured them.
  The line rate figure of ``workload`` uses frames of 1 to 32 lines and
  does not show them, and ``short_frame`` checks only frames of eight and
  one lines.
* A stream of one-line frames replays below line rate (Line rate with
  short frames).
* Frames that mix one-line frames with short frames do not reach line
  rate. ``frame_mix`` measures this and fails (see Line rate under
  short-frame mixes).
* The descriptor table of the Specification (Pool and descriptors) gives
  the first line in bits 10:0, the line count in 19:11 and the byte count
  in 24:20. The ingress writes a 12-bit start line with its lap bit in
  11:0, the count in 20:12, the byte count in 25:21 and a one in bit 26.
  The testbench cannot see the layout.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Fails on
   * - Four-state reset
     - ``scripts/reset_xcheck.sh``
     - any control output unknown after reset
   * - SLVT share
     - ``scripts/vt_share.tcl``
     - more than 25% SLVT instances
   * - Floorplan and scan targets
     - ``scripts/check_floorplan.tcl``
     - utilization, halos, pin sides, macro orientation, layers, scan swap
   * - Scan shift
     - ``scripts/scan_shift.sh``
     - a broken or short chain
   * - Clock tree of one level
     - ``scripts/clock_report.tcl``
     - gate arrival, insertion or skew over its limit
   * - Regional gate arrivals, insertion and skew across both levels
     - ``make clock-arrivals``
     - gates more than 40 ps apart, or insertion or skew over its limit
   * - Flat timing of both levels
     - ``make flat-timing``
     - negative setup or hold slack, or unannotated partition drivers
   * - Idle to full-load standard-cell power
     - ``make idle-power``
     - an idle window over 18% of full load
   * - Static IR drop on the top's floorplan grid
     - ``make top-ir-floorplan``
     - a drop over 1.6% of the supply

Each is seen to fail on an input under ``tests/cases``, in a ``-fails``
target of the Makefile or a step of CI.
