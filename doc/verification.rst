Verification
============

The block is verified at its pins by one self-checking testbench,
``rrb_tb``, written from Interface. A reference model predicts each egress
beat and register value from the traffic that the testbench drives, and a
far-end model for each port plays the other side of the link. The partitions
are tested in place, and the same testbench therefore serves both levels
(``dut.u_port0`` for ``rrb_port``). The testbench runs under Verilator in
the ``signoff`` command, which also draws mutants from the RTL and replays
the runs on the netlists.

Runs
----

Each run is a line of ``plusargs`` in the design description or in an
``[[extra_bench]]`` list of a sign-off configuration. The twelve runs of
the design description (the design runs) simulate about 106 us together
and take about 3 s of wall time (3.16 s in the run of ``b43bdba`` under
Results).

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``workload``
     - All four ports write and replay at once. Reports
       ``line_rate_permille`` and ``nak_replay_cycles``
   * - ``nak_storm``
     - All four ports rewind at once to frames that start in one bank
       while writes are held there, then a second NAK during the replay.
       Last, three rewinds of every port while its replay trails ingress,
       with frames of 6 to 16 lines and the egress held to line rate (see
       Rewinds during a replay)
   * - ``catch_up``
     - A replay catches a frame still arriving while three ports replay
       at full rate, with no underrun inside any frame
   * - ``short_frame``
     - One short frame to one bank pair, idle, then a NAK of that frame.
       Then frames of eight and one lines back to back in live mode, with
       the egress at line rate in all ports
   * - ``csr_access``
     - Back-to-back AXI4-Lite accesses of the clear-on-read
       counters of all ports, enable refusal, DECERR and SLVERR
   * - ``two_port_replay``
     - Two ports replay sequentially at once. Then, on all four ports, a
       NAK of the frame after the newest one ends a replay while a frame
       still arrives, and the short frames forwarded live after it meet the
       ingress rate limit (see The head_lead survivor). Then NAKs partway
       through a frame and a NAK of the first frame that a replay has not
       yet sent, each checked in ``REPLAYS`` (see Replay counts). Last, an
       ACK that covers frames a timeout replay has not yet read, with
       frames of MTU size unacknowledged when the ACKs are held
   * - ``reset_core``, ``reset_cfg``, ``reset_rx``
     - Each domain's reset alone in mid-traffic, with an access or beat in
       the first cycle after it ends, and a core reset during an access
   * - ``link_start``
     - A core reset alone while the far end keeps its sequence number, with
       stale ACKs in flight and a stale link-start echo. Last, echoes at
       ports that are up and idle, whose gates must be closed (see The idle
       gate at the pins)
   * - ``long_link``
     - A long round trip with a 9600-byte MTU. ACKs of frames that are
       still arriving, then each window filled without ACKs (descriptor
       limit on port 0, lines on port 1)
   * - ``lossy_link``
     - Dropped and corrupted frames, lost ACKs and NAKs, replay timeouts,
       then one-line frames at line rate, a NAK outside the window in
       every idle receive cycle, and replays of one- and two-line frames.
       Last, the NAKs outside the window name one descriptor macro, first
       the even and then the odd one, while 3% of frames are lost
   * - ``frame_mix``
     - Frames of 1, 2, 3, 4 and 8 lines, each followed by a one-line
       frame, at line rate on all four ports in live mode, then from 2+1
       on during a replay. Last, each port is disabled under one-line
       frames and enabled again at once
   * - ``one_line_replay``
     - One-line frames during a replay, held to line rate. A listed miss
       in no run list (see Line rate with short frames)
   * - ``unsent_nak``
     - NAKs during a replay that acknowledge frames never sent at egress,
       first of the frame two after the first one never sent and then of
       the frame after the newest with ingress stopped at a frame
       boundary, each followed by a replay of frames sent before and
       checked in ``REPLAYS``. An extra run (see NAKs of frames never sent)
   * - ``rewind_rate``
     - The rewinds of the last phase of ``nak_storm`` with frames of 1 to
       16 lines. A listed miss in no run list (see Rewinds to short frames)
   * - ``long_frame_timeout``
     - Port 0 with a 16383-byte MTU, a round trip of about 50 cycles and the
       MAC ready in 25 of 36 cycles. One frame of 512 lines, which takes
       longer to leave than the replay timeout of 2 x RTT + 512, then eight
       frames of four lines. All nine must reach the far end within 8,000
       cycles
   * - ``nak_next_sequence``
     - Port 0 after 520 frames of three lines, so that every descriptor has
       been written. On the idle port a NAK of the next sequence number,
       then an eight-line frame whose first beat is taken 0 to 7 cycles
       later and single frames of one to five lines. Every frame must end
       with ``eof`` on its last beat and without a gap
   * - ``nak_arriving_frame``
     - Frames of 32 lines at line rate on port 0. While one frame is open
       at egress and the next has one to three beats in, the MAC stops and
       the far end NAKs the frame after the arriving one. The MAC then
       takes beats again at line rate, and no frame may underrun or end
       without ``eof``
   * - ``live_after_nak``
     - Port 0 with a 2048-byte MTU and the MAC ready in bursts of 25
       cycles of every 36. While a frame of 56 lines is open at both ends
       with 2 to 8 beats in, the far end NAKs the frame after it, and a
       frame of 40 lines follows 2 to 5 idle cycles after the last beat.
       That frame must leave live without an underrun. A listed miss in no
       run list (see Live frames after a NAK of the next frame)
   * - ``one_line_rewind``
     - A NAK of a one-line frame on port 0 while the frame behind it
       arrives. First the one-line frame waits at the pins with the MAC
       stopped and an eight-line frame follows. Then a 17-line frame is open
       at egress behind it, and last a 64-line frame with the MAC ready in
       bursts of 25 cycles of every 36. The NAK is swept across the beats
       of the frame behind and the read slots, and frames sent live between
       the cases leave the replay's last frame far behind. The frame behind
       must start with its lead or all its lines committed, and must not
       underrun
   * - ``stop_at_echo``
     - After 520 frames of three lines, so that every descriptor has been
       written, ``CTRL.enable`` of port 0 is cleared in link start while
       the echo that ends it is on the link. The echo names a sequence
       number 100 behind the far end's own and leaves the receive crossing
       3 to 20 cycles after the write handshake. The port is enabled again 20 to
       1000 cycles later. Each time the link must come up and frames must
       be admitted, and no assertion may fire
   * - ``long_timeout``
     - Port 0 with ``TIMEOUT_EXTRA`` 65535, an echo that raises ``RTT`` to
       about 40000 and one frame left unacknowledged. The frame must be
       sent again between 2 x RTT + 65535 and 80 cycles more after its
       admission (about 146,000 cycles)
   * - ``echo_pair``
     - ``RTT`` of port 0 raised to 30000 with one frame unacknowledged,
       then echoes with samples of about 20000 and 50 cycles in consecutive
       receive cycles. ``RTT`` must read the two filter steps in turn
       (about 25163)
   * - ``probe_rewind``
     - With ``PROBE_INTERVAL`` 400, a NAK of a three-line frame on an idle
       egress leaves the crossing 0 to 15 cycles before a probe falls due.
       No probe may move before the first replayed beat. Then, with the
       interval at 500, a one-line frame waits at the pins from before a
       probe falls due, a NAK of an earlier frame leaves 15 to 25 cycles
       after it, and the MAC takes beats 40 cycles later. The beat after
       the held one must be the probe
   * - ``start_probe_wait``
     - The MAC holds the first link-start probe of port 0 for 600 to 617
       cycles with ``PROBE_INTERVAL`` 600 and echoes after about 25 cycles.
       ``STATUS`` must show the link up 80 cycles after the second probe
       moved. Then, with the interval at 300 and the MAC ready in one cycle
       of every 450, the link must come up within 3,000 cycles
   * - ``queued_descriptors``
     - One-line frames on all four ports with the ACKs held, while NAKs
       outside the window name one descriptor macro in every idle
       receive cycle, first the even and then the odd one. After the first
       replay timeout, each unacknowledged frame of that parity is named by
       a NAK of its own, 40 cycles apart (see Descriptors read back from
       the macro)
   * - ``ready_at_core_reset``
     - All four ports up with ``ingN_valid`` held high, then two core
       resets, the first falling off a ``cfg_clk`` edge and the second on
       one. If the reset falls after core edge E0, ``ingN_ready`` must be
       low from E3 and ``egrN_valid`` from E4, and AXI ``awready``,
       ``wready`` and ``arready`` must be low at every ``cfg_clk`` edge
       after E3. At least one beat must move at E2, so that E3 can show a
       fault. Each reset is followed by an access and a new link start
   * - ``axi_at_resets``
     - With the ports disabled, the write channel and then the read
       channel to ``ID`` are held valid across four core resets, two in
       each ``cfg_clk`` phase, and across two cfg resets. The AXI ready
       signals must be low at every ``cfg_clk`` edge after E3 of a core
       reset, and from C3 of a cfg reset that falls after ``cfg_clk`` edge
       C0. Each held channel must be taken after the release
   * - ``probe_after_stop``
     - Port 0 up and idle with ``PROBE_INTERVAL`` 300. A probe waits at
       the pins while the MAC takes nothing, the next due time passes, and
       ``CTRL.enable`` is cleared. ``STATUS`` bit 0 must read 0 and the
       probe must stay at the pins. Once the MAC takes beats again, no
       probe may follow the held one while the port is disabled
   * - ``ack_during_replay_timeout``
     - Port 0 with a 16383-byte MTU, ``REGION_SIZE`` 1024, a round trip of
       about 62 cycles and the MAC ready in 25 of 36 cycles. Frames already
       sent are NAKed, and an ACK of the last leaves nothing
       unacknowledged while the replay still sends them, first for one
       two-line frame NAKed and ACKed together, then for three frames of 16
       lines with the ACK once the third starts again. A frame of 512 lines
       follows each time, which takes longer to leave than the timeout. The
       testbench follows the start of the timeout count as Round trip,
       window and timeout states it. No timeout may show (as an abort or a
       frame started again without a NAK) before ``timeout + 2`` edges after
       that start, and ``TIMEOUTS`` must read 0 at the end

The design file holds twelve runs, the most that the ``signoff`` command
allows. The runs from ``long_frame_timeout`` on are therefore not design
runs. Further runs and seeds go into the ``[[extra_bench]]`` lists of
the two sign-off configurations, where they count for coverage and
mutants but not for the bench check or at a release. A run there must
pass without a mutant, because coverage and mutants both stop with an
error otherwise.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Extra runs
   * - ``signoff/rrb_port.toml``
     - ``two_port_replay`` seed 1, ``frame_mix`` seed 13, the runs from
       ``long_frame_timeout`` to ``start_probe_wait`` of the table above
       (seeds 13 to 21), ``unsent_nak`` seed 1, ``queued_descriptors``
       seed 25 and the four runs from ``ready_at_core_reset`` on (seeds 26
       to 29)
   * - ``signoff/bitonto_rrb.toml``
     - ``lossy_link`` seed 1, ``two_port_replay`` seeds 8 and 1,
       ``frame_mix`` seed 13, and the same runs from
       ``long_frame_timeout`` on

The listed misses ``one_line_replay``, ``rewind_rate`` and
``live_after_nak`` are in no run list.

To repeat a single run, use the testbench that ``signoff`` builds, from
the project's root:

.. code-block:: sh

   signoff run signoff/rrb_port.toml --only design,bench --out build/so_bench
   build/so_bench/bench/obj/bench +test=one_line_replay +seed=13 +period_ns=0.88889

Assertions in the RTL check that a port's read return bus is driven by at
most one bank in a cycle, that reads are issued only in their slot and
only of committed lines, and that credits and write entries never
overflow. The mutant check simulates the RTL without them, and a mutant
therefore counts as caught only when the pins show it.

Results
-------

The figures below come from these two commands on the RTL of commit
``0156806`` and the testbench of commit ``3e38017``:

.. code-block:: sh

   signoff run signoff/rrb_port.toml --only design,bench,coverage,mutants -j 1 --out build/so_port1
   signoff run signoff/bitonto_rrb.toml --only design,bench,coverage,mutants -j 3 --out build/so_top1

All checks pass at both levels. Figures in parentheses count the design
runs alone, which is what a release counts.

Commit ``6f7b1a1`` then moved the last gates of two ``ing_valid`` paths into
a separate module and a wake input of the clock unit, with the function
unchanged. On that RTL (commit ``4618da2``) with the same testbench, the
partition's whole sign-off (run P30) catches 30 of 30 mutants (29 by the
design runs) and 19 of 20 in control logic (18), with 99.1% of lines and
98.4% of branches. At the top, ``signoff run signoff/bitonto_rrb.toml --only
lock,design,bench,coverage,mutants -j 3`` catches 28 of 30 (27) and 18 of 20
(17), with 98.6% of lines and 97.8% of branches. The survivors are those of
the table below: ``walk_flight_n`` (97) in the partition, and 14, 18, 102
and 110 at the top.

The checks of Replays and rewinds came with the testbench of commit
``b43bdba``, on the same RTL. On that commit ``signoff run
signoff/rrb_port.toml --only design,bench,coverage,mutants -j 2 --out
build/so_port_tb`` passes all four checks. It catches 30 of 30 mutants (29
by the design runs) and 19 of 20 in control logic (18), with 99.1% of lines
(955 of 964, 99.0% by the design runs) and 98.4% of branches (432 of 439,
98.2%). The draw and the survivor ``walk_flight_n`` (97) are those of P30.
The twelve design runs simulate 106 us together, against 101 us before.
The ``rrb_port`` column of the table below comes from this run. At the
top, ``signoff run signoff/bitonto_rrb.toml --only
lock,design,bench,coverage,mutants -j 2`` on commit ``882902b``, which holds
this testbench, passes all five checks with the figures of the
``bitonto_rrb`` column. They equal those of the testbench of ``3e38017``,
with the same draw and the same survivors.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ``rrb_port``
     - ``bitonto_rrb``
   * - Bench runs
     - all pass
     - 12 of 12
     - 12 of 12
   * - ``line_rate_permille``
     - 1000 or more
     - 1000
     - 1000
   * - ``nak_replay_cycles``
     - 13 or less
     - 12
     - 12
   * - Line coverage
     - 90%
     - 99.1%, 955 of 964 (99.0%)
     - 98.6%, 1,298 of 1,317 (98.5%)
   * - Branch coverage
     - 90%
     - 98.4%, 432 of 439 (98.2%)
     - 97.8%, 568 of 581 (97.6%)
   * - Mutants, all modules
     - 26 of 30
     - 30 of 30 (29)
     - 28 of 30 (27)
   * - Mutants, control logic
     - 14 of 20
     - 19 of 20 (18)
     - 18 of 20 (17)

Besides the twelve runs, the bench check counts its checks of the
instance, the clocks and the reset (16 items for ``rrb_port``, 20 for
``bitonto_rrb``). The same checks on the testbench of ``7dfcce2``
(``build/so_port0``, and ``build/so_top0`` in a copy of that commit) drew
the same mutants and gave the same coverage. The last phase of
``link_start`` (see The idle gate at the pins) catches three more mutants
in the design runs.

.. list-table::
   :header-rows: 1

   * - Draw
     - Testbench of ``7dfcce2``
     - Testbench of ``3e38017``
   * - ``rrb_port``, all modules
     - 29 of 30 (28)
     - 30 of 30 (29)
   * - ``rrb_port``, control logic
     - 18 of 20 (17)
     - 19 of 20 (18)
   * - ``bitonto_rrb``, all modules
     - 27 of 30 (26)
     - 28 of 30 (27)
   * - ``bitonto_rrb``, control logic
     - 18 of 20 (17)
     - 18 of 20 (17)

``link_start`` seed 10 catches ``busy`` stuck at 1 (mutant 12) and
``quiet`` stuck at 0 in the ingress term of ``busy`` (104) in the
partition's draw, and ``busy`` stuck at 1 in port 0 (19) in the top's.
The partition's one survivor is bit 1 of ``walk_flight_n`` stuck at 0
where a stop sets ``walk_discard`` (97). The top's survivors are the
``write_q`` accept condition (14), the first stage of port 1's receive
reset synchronizer (18), ``!free_valid`` in ``free_beat`` of port 1 (102)
and bit 0 of the reset value of ``settle`` in port 1 (110). Each is
equivalent at the pins by the reasons in the tables under Mutants. With
``write_q`` held at its reset value in a copy of the RTL, all 16 runs of
the top's mutant check pass. The extra run ``lossy_link`` seed 1 still
catches mutants 0 and 115 at the top, and ``frame_mix`` catches mutants 27
and 110 of the partition, which the design runs miss.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 in control logic
at each level. Because the draw comes from the RTL, a change to ``rtl/``
can bring other mutants. None was removed by changing the design or the draw.

Draw on the current RTL
~~~~~~~~~~~~~~~~~~~~~~~

On commit ``1a4009e``, with the RTL of ``4ce4151``, ``signoff run
signoff/bitonto_rrb.toml --only lock,design,bench,coverage,mutants -j 2 --out
build/signoff/t34_function`` passes all five checks. The top's mutant check
catches 27 of 30 mutants over all modules (26 by the design runs) and 18 of
20 in control logic (18), with 99.0% of lines (1,342 of 1,356, 98.5% by the
design runs) and 98.4% of branches (604 of 614, 97.6%). The survivors are
the same mutants as in the draw on the RTL of ``e215767``, where the check
caught 26 of 30, exactly the goal, before ``queued_descriptors``.
Mutants 15 and 17 over all modules and 104 and 106 in control logic were
set aside by rule and redrawn, and control mutants 94 and 98 were proved
equivalent.
On commit ``2f05cf9``, whose RTL differs only in the register file's
simulation checks (commit ``0868037``), the same check in ``make ci`` on a
clean clone caught 27 of 30 and 18 of 20 with the same survivors, with
99.0% of lines (1,345 of 1,359) and 98.4% of branches (607 of 617).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 0, bit 37 of ``queue_data[m]`` stuck at 0 in the read that loads
       ``op_data`` (port 3)
     - Caught by ``queued_descriptors`` seed 25 (see Descriptors read
       back from the macro)
   * - 28, ``buffer_sof`` stuck at 0 in ``head_lead`` (port 3)
     - Not caught, and no input at the pins that reaches it is known (see
       The head_lead survivor)
   * - 14, the ``write_q`` accept condition (``rrb_csr.sv``)
     - Equivalent at the pins (see Earlier draws)
   * - 18, the first stage of port 1's receive reset synchronizer never
       reset
     - Not caught. Interface lets every word of the first 16 cycles after
       the release be dropped and counted (see Earlier draws)
   * - 103, ``!free_valid`` inverted in ``free_beat`` (port 1)
     - Equivalent unless the egress underruns, by reasoning (see Earlier
       draws)
   * - 111, bit 0 of the reset value of ``settle`` (port 1)
     - Equivalent at the pins and at the gate enable (see Earlier draws)

Draw on the RTL of 0156806
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the testbench of ``856dd31``, the partition's draw on the RTL of
``0156806`` left three new survivors besides the ``op_write`` constant and
the two terms of ``busy``. Each now has a test or a reason, as the table
shows. The mutant numbers and figures are those of the partition's run
under Results.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 27, ``nx_stepped`` stuck at 0 (``rrb_port_replay.sv``), which brings
       back the wait of four cycles after a one-line frame in a replay
     - Caught by ``frame_mix``. The 2+1 replay window drops to 650
       permille on ingress and 619 on egress.
   * - 100, ``incoming`` stuck at 0 in the ``room`` term of the odd macro
       (``rrb_port_desc.sv``), which lets the ingress admit a frame whose
       write then finds the queue full and is lost
     - Caught by ``lossy_link`` seed 12. The NAKs outside the window on the
       odd macro keep its writes queued, and a replay fetches a descriptor
       that was never written (port 2, ``frame 1647 bytes 25, expected
       23`` at cycle 13,244). The same phase on the even macro catches the
       mutant of the even macro, written into a copy of the RTL by hand.
   * - 110, the constant index of ``op_write[m]`` inverted in
       ``take_write`` (``rrb_port_desc.sv``)
     - Caught by ``frame_mix`` in its 1+1 live window at 960 permille
       (see The op_write survivor).
   * - 97, bit 1 of ``walk_flight_n`` stuck at 0 where a stop sets
       ``walk_discard`` (``rrb_port_retry.sv``), so a stop with two walker
       reads in flight discards none of them
     - Not caught, and equivalent at the pins by reasoning and measurement.
       The reads that the mutant fails to discard free lines of the stopped
       link. The port clears ``used`` and ``held`` again at link start and
       ``free_seq`` at link up, so the mutant shows only if a read returns
       after the cycle of link start. Only ``busy`` stays high meanwhile,
       which keeps the gate of the disabled port open. A NAK read can hold a
       walker read in flight, but only for a run of NAK words in
       consecutive core cycles, and ``rx_clk`` is slower than ``core_clk``,
       so such runs are a few cycles long. ``frame_mix`` stops three ports
       with two reads in flight, which reaches the count-down of
       ``walk_discard``, and passes with the mutant written into a copy of
       the RTL by hand. Link start there came 12 cycles after each stop.
       A temporary variant pushed both sides to their limits. Its ports
       stopped under one-line frames with the ingress already quiet, NAKs
       outside the window on one macro filled every idle receive cycle,
       and the testbench offered the writes of ``GLOBAL_CTRL`` 0 and 1 back
       to back, so that the slave held the second while it served the
       first. In each of 384 stops, link start came 6 cycles after the
       stop, and each walker read in flight returned 1 to 6 cycles after
       it. A read that returns in the cycle of link start is cleared with
       it. The variant also failed its ``RX_ERRORS`` reads without the
       mutant (1,141 read for 1,179 expected on port 0). Because that
       failure was not traced, the variant was not kept.
   * - 12, ``busy`` stuck at 1, and 104, ``quiet`` stuck at 0 in the
       ingress term of ``busy``
     - Caught by ``link_start`` since the testbench of ``3e38017`` (see The
       idle gate at the pins).

At the top, the extra run ``lossy_link`` seed 1 catches bit 37 of port 3's
``queue_data`` stuck at 0 (mutant 0) and bit 5 of the reset value of port
1's ``settled_lines`` inverted (115). Mutants 15, 17, 103 and 105 were set
aside by rule and redrawn. ``buffer_sof`` stuck at 0 in ``head_lead`` of
port 3 (27) lets the first beat of a live frame leave before the second is
buffered. ``two_port_replay`` seed 8 caught it on earlier RTL, but on
``0156806`` it passed with the testbench of ``856dd31`` and with that of
``54b8aca``, and so did seeds 1 to 84 with the latter. The phase that
``two_port_replay`` now has catches it in a design run (see The
head_lead survivor). The other top survivors are those of the earlier
draws below.

Earlier draws
~~~~~~~~~~~~~

The table gives the caught counts of
``signoff run --only lock,design,bench,coverage,mutants -j 2`` at each
level. The first column is the testbench and RTL of commit ``4a99b9e``. The
second is the testbench of that time on the RTL with the three faults of
Faults found by the testbench fixed. At the top it includes two more
seeds of the same testbench (``lossy_link`` seed 1 and ``two_port_replay``
seed 8), which the top's sign-off configuration runs as an extra bench.
The design runs alone catch 25 of the 30 at the top.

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
     - 27 of 30 (25 by the design runs)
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
ended. The first beat of the frame after a one-line frame then waits one
cycle even when the queue has drained. The last phase of ``short_frame``
now catches it. Each port sends frames of eight and one lines back to back
in live mode while the MAC is ready in 25 of 36 cycles, and the testbench
requires every ready cycle of a 3,600-cycle window to carry a line. The
unmutated RTL carries 2,500 lines of 2,500 on each port. With the mutant
written into the RTL by hand, each port carries 2,316 lines or fewer (926
permille). On commit ``3a90e7b``, ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` on ``rrb_port`` passes all
bench runs and catches 29 of 30 mutants over all modules and 18 of 20 in
control logic with the design runs. ``short_frame`` catches the
mutant, and the survivors left are ``busy`` stuck at 1, ``quiet`` stuck at
0 in the ingress term of ``busy`` and the constant bit of ``op_write`` in
``take_write``. The same run gives 99.0% of lines and 98.2% of branches.

Every survivor of the first column is listed below with the check that
now catches it, or with the reason that no check at the pins can.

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
       overflow. With the fixed admission it only delays a write, and
       ``frame_mix`` catches it (see The op_write survivor).
   * - ``rrb_port``
     - ``busy`` stuck at 1 (``rrb_port.sv``), and ``quiet`` stuck at 0 in
       the ingress term of ``busy``
     - Caught by ``link_start`` since the testbench of ``3e38017``. A gate
       that stays open decodes the first receive word after a quiet spell
       one cycle early (see The idle gate at the pins).
   * - ``bitonto_rrb``
     - bit 24 of ``queue_data`` stuck at 0 (``rrb_port_desc.sv``, port 3),
       which clears bit 3 of the byte count of a queued descriptor
     - Caught by ``lossy_link``. The one-line frames make descriptor
       writes queue behind each other, and replays of those frames read
       the byte count back from the macro.
   * - ``bitonto_rrb``
     - ``busy`` stuck at 1 (``rrb_port.sv``, port 0)
     - Caught by ``link_start`` since the testbench of ``3e38017``, as in
       ``rrb_port``.
   * - ``bitonto_rrb``
     - reset value of ``settle`` inverted (``rrb_port_csr.sv``, port 1)
     - Equivalent at the pins and at the gate enable. ``settle`` only
       keeps the partition gate open, for at most three edges after the
       core reset ends. The reset handshake of the receive crossing keeps
       ``busy`` high for longer after every core reset (6 to 8 edges in
       ``reset_core``, ``link_start``, ``reset_rx`` and ``workload``), so
       the gate enable does not change. With ``settle`` reset to 1, 2 and 3
       in copies of the RTL, the gate enable of every port changed in the
       same cycles as on the RTL in all 16 runs of the top's mutant check.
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

The mutant (108 in the draw on ``0389be4``, 110 on ``0156806``) inverts
the constant index of ``op_write[m]`` in a term of ``take_write``
(``rrb_port_desc.sv``). In the odd macro's term it then reads
``op_write[0]``, so the odd macro takes no queued descriptor write
in a cycle in which the even macro's prepared operation is a write. That
write leaves its queue one cycle or more later. Reads of a queued index
take their data from the queue, and the admission counts the queued
writes. Each descriptor therefore stays correct, and the queue does not
overflow.
At the pins the mutant only delays the admission of a frame.

Each write is counted for four cycles, and one-line frames at line rate need
all three entries of the queue (Specification, Descriptor write queue). One
cycle more per write therefore holds ingress between frames. On the RTL of
``0156806`` the 1+1 live window of ``frame_mix`` shows this, at 2,400 of
2,500 ingress lines (960 permille) on port 0 in the mutant check (mutant
110). A copy of the RTL with the odd macro's term changed by hand gives the
same figure. The mutant survived the draws on ``0389be4`` and on ``0156806``
with the testbench of ``856dd31``, because ``frame_mix`` was in no run list.

Descriptors read back from the macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's mutant 0 holds bit 37 of ``queue_data[m]`` at 0 in the read that
loads ``op_data`` (``rrb_port_desc.sv``, port 3). The read returns the
three entries of one macro's write queue as 96 bits, so bit 37 is bit 5 of
entry 1, which is bit 5 of the frame's first pool line. Entry 1 reaches the
macro directly only in the cycle in which the write ahead of it is
performed and no read of that macro is taken, so only a write that waited
two deep is changed. The start line matters at the pins only for the frame
that a NAK or timeout names and for a frame that the replay starts without
a view of it. Every other replayed frame starts on the line after the one
before, and the freeing walker reads only the line count.

``lossy_link`` seeds 1 and 12 catch the mutant on the odd macro but not on
the even one, which points to the even macro in the draw. With the mutant
on port 3's even macro in a copy of the RTL, seed 1 wrote 11 descriptors
with bit 5 cleared and seed 12 wrote 30, and both runs passed, because no
NAK or timeout named one of those frames. On the odd macro both fail
(``frame 3119 beat 0 data differs`` on port 3 at cycle 8,022 of seed 1).

``queued_descriptors`` makes such writes on purpose. With the ACKs held,
the NAKs outside the window hold one macro in most cycles, so its writes
queue behind them, and the walker has no read to make. Each write that
follows another leaves entry 1 for the macro. About 100
frames are unacknowledged per port when the first timeout comes, and its
replay names the oldest of them. The NAKs that follow name each frame of
that parity in turn. The run then does the same on the other macro.

With the mutant written into port 3 alone of a copy of the RTL, on either
macro, seeds 25 to 28 fail. On the even macro, seed 25 wrote 26 descriptors
with bit 5 cleared, the first timeout replay failed (``BENCH FAIL cycle
2581 port 3: frame 3274 beat 0 data differs``) and the NAKs added 34 more
errors. On the odd macro the same seed wrote 23 and failed at cycle 5,295
on frame 3473. Seeds 25 to 28 pass on the current RTL. In the top's mutant
check seed 25 fails on mutant 0 with the same first line and the same 98
errors as the copy with the even macro changed, which places the drawn
mutant on that macro.

The head_lead survivor
~~~~~~~~~~~~~~~~~~~~~~

The ingress holds the first beat of a forwarded frame until the second beat
is in its buffer (``head_lead`` in ``rrb_port_ingress.sv``). The second beat
then covers one cycle in which ingress ready is low. Inside a frame ready
falls only for space in the buffer, which write credits also take, and for
the rate limit (Interface, Ingress). A hold for space leaves earlier beats
in the buffer ahead of the first beat. Only a hold of the rate limit
right after the first beat is accepted can leave that beat alone in the
buffer while the MAC is ready. With ``buffer_sof`` stuck at 0 the lone first
beat leaves at once, and egress underruns inside the frame when the second
beat comes a cycle late.

In live mode the limit holds ingress once 28 beats have been accepted in 34
cycles. Every beat of a live frame, and every beat of a frame admitted
during a replay, leaves at egress before a later live frame can start. The
28 beats and the first beat would then all leave in the 35 cycles that end
three cycles after the first beat was accepted, but the MAC takes at most 25
beats in 36 cycles. A hold right after a live first beat with the MAC ready
therefore needs at least four beats in the rate history that never reach
egress. A NAK of the frame after the newest one gives them, because
Interface lets it acknowledge a frame that is still arriving. The replay
then has nothing to send and ends, and the rest of that frame goes only to
the pool. Frames dropped at a stop could also leave such beats, but that
case was not examined. A sink at line rate with every admitted frame sent
cannot show the mutant, which is why no random seed caught it on
``0156806``.

The phase of ``two_port_replay`` does this twice on all four ports. Frames
of two lines with one idle cycle between them start a replay, and then a
frame of 32 lines follows. One or two beats into it the far end sends the
NAK of the frame after it, and the MAC is held until that frame has arrived.
Frames of two lines in the first round and of three in the second then
follow back to back, with the MAC ready in 25 cycles in a row. The rate
history is full and has a gap every third cycle, and ingress is therefore
held for a cycle after every second or third beat. Each round ends with a
link restart (see Other known weaknesses).

With the mutant written into every port of a copy of the RTL by hand,
``two_port_replay`` fails with seeds 1 to 24 (``egress underrun inside
frame ... at beat 2 of 3`` at cycle 7,556 of seed 6, on port 3 among
others). Without it the same 24 seeds pass. In the top's mutant check the
mutant is now caught by the design run ``two_port_replay`` seed 6 (see
Results).

Since commit ``dc076bb`` the live limit counts only forwarded beats, so the
beats that go into the pool alone no longer hold the next live frame, and
the phase above cannot leave a first beat alone in the buffer. With
``head_lead`` tied to 1 in a copy of the current RTL, the twelve design
runs and the fourteen extra runs of both configurations all pass. No run
catches the mutant now. A hold right after a live first beat still needs
four forwarded beats that never leave, such as beats in the buffer of a
frame that a NAK aborts, but the live limit of 28 beats in 34 cycles leaves
room for about three more after a burst of 25, and no input that gives four
is known. A temporary run NAKed the frame after a complete live frame of 32
lines while its last beats waited for the MAC, followed by a frame of eight
lines, over 36 phases of the MAC's bursts, four NAK points and three gaps.
It aborted the frame in all 432 rounds and passed with and without the
mutant.

The mutant is number 28 of the top's draw on the current RTL, in port 3.
The partition's draw was not checked. The mutant sends a forwarded first
beat to the egress one cycle early whenever it is alone in the buffer, has
its write credit and the egress can take it, which happens 4 times in
``workload`` seed 1 and 24 times in ``live_after_nak`` seed 22. The egress
can run dry only when, in addition, no second beat is in the input
register. A copy of the RTL that reports this case and is otherwise
unchanged never reported it in the
27 runs of both run lists or in the listed misses ``live_after_nak``,
``rewind_rate`` and ``one_line_replay``. Two temporary sweeps on port 0
reached it neither, and showed no underrun with the mutant in every port:

* NAKs of the next sequence number with the frame open at both ends after
  2 or 5 beats, first frames of 40 to 75 lines and gaps of 0 to 3 cycles
  before the next frame (288 rounds in two runs, the stimulus of
  ``live_after_nak``). The next first beat moved 1 or 2 cycles after the
  last beat with gaps of 0 and 1 (4 cycles in 5 rounds), and 3 or 4 cycles
  after it with gaps of 2 and 3. The only failures, with and without the
  mutant, were those of the ingress rule that ``live_after_nak`` fails.
* The same NAK when a frame of 40 lines had 1 to 6 beats left at ingress,
  with the MAC ready in bursts of 25 cycles of every 36 at 12 phases and
  gaps of 2 and 3 cycles (120 rounds). It passed with and without the
  mutant.

No input at the pins that reaches the case is known.

The idle gate at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

A port that is up and idle closes its partition gate (Specification,
core_clk trunk). The synchronizers of the receive crossing run on the
ungated clock, and the first word after a quiet spell raises ``busy`` as
it leaves them. The registered enable opens the gate one edge later, and the
word is decoded one core edge after C3. An echo that arrives
this way gives a sample one cycle longer than at an open gate. The
reference model places every sample between these two values, and a mutant
that keeps the gate open moves every such sample to the lower one.

The last phase of ``link_start`` tests this at the pins. Once all frames
are acknowledged, the testbench lengthens the far end's echo delay by 20 ns,
so that the next sample replaces ``RTT`` at once. It waits for two echoes
at each port that come at least 32 cycles after the last beat at the port's
pins and the last receive word, with nothing unacknowledged and no replay.
``RTT`` must then equal the upper value exactly. The phase fails when a port
sees fewer than two such echoes in 4,000 cycles, and when its probe
timestamps leave the round trip known to more than one cycle.

``link_start`` passes with seeds 1 to 40, in a build of the testbench with
the command line of the ``signoff`` bench check. With ``busy`` stuck at 1
written into a copy of the RTL by hand, seed 10 fails on each port (``RTT
198 after echoes at the idle port, expected 199 with the partition gate
closed``), and so does a copy with ``quiet`` stuck at 0 in the ingress term
of ``busy``. Interface (Timing at the pins) gives the later edge at an idle
port, which this phase requires.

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
     - Commit ``603c480``. While a read waits behind a NAK read, the other
       macro takes no read.
   * - The same phase, once the fault above is fixed
     - At cycle 11,104 port 2 sent a probe beat ahead of the first
       replayed beat (``probe ahead of the first replayed beat``). The probe
       request rose in the cycle of the NAK itself, and the egress blocked
       probes only from the cycle after the rewind.
     - A probe is never sent ahead of the first replayed beat after a
       rewind (Interface, Round trip, window and timeout)
     - Commit ``aab024e``. The rewind cycle itself also holds the probe.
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
     - Commit ``e5f7ca4``. The ingress counts the queued writes, the write
       arriving and the one in its input register, and takes no drain for
       granted.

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
     - In the RTL of commit ``ef213fe``, ``CATCH_LEAD`` is 23 lines
       (Specification, Frames still arriving). The reference model checks
       the same figure, and the seed runs as an extra bench at both levels.
   * - ``lossy_link`` seeds 5, 7 and 33
     - A ``TIMEOUTS`` read reached the port between the timeout (cycle
       3,397 of seed 5, port 2) and its first replayed beat ten cycles
       later, so it held the timeout, and the next read held one less. The
       reference model learns of a timeout only at egress.
     - In the reference model, a read in that span may hold the timeout,
       and an ACK or NAK that overtakes a fired timeout leaves it as a
       possible event.
   * - ``csr_access`` seed 12
     - A NAK arrived at cycle 7,007, after ``GLOBAL_CTRL`` was cleared and
       before port 3 reached its frame boundary. The port counted it in
       ``NAKS``, and the reference model discarded it.
     - In the reference model and Interface (Registers), ACKs, NAKs and
       timeouts act and count until the port stops at the frame boundary.
   * - ``csr_access`` seed 1
     - Port 1 took a probe at cycle 6,412, the cycle in which a NAK left the
       receive crossing, into the egress skid register behind a last beat
       that ``egr_ready`` held. The probe left right after that beat, one
       cycle later than the reference model allowed.
     - In the reference model and Interface (Round trip, window and
       timeout), a probe taken by that cycle leaves at once or right after
       the beat that waited at the pins.
   * - ``long_link`` seed 3
     - Port 0 stopped admission at 334 unacknowledged frames because the
       lines of the 300-line frames sent before the switch to one-line
       frames still filled its window.
     - In the testbench, the descriptor limit test starts only when all
       unacknowledged frames are short, and waits for ACKs still on the
       link.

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
     - The stimulus of the port 3 phase missed its goal, as seed 1 did on
       the RTL of ``0156806``, where the timeout replay began with a
       frame of 6 lines and was into the last frame when the ACK acted.
       Since commit ``d050d89`` only frames of MTU size are
       unacknowledged when the ACKs are held, and seeds 1 to 20 pass on
       ``0156806``.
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
the design runs) and 18 of 20 in control logic. Its survivors are the
``write_q`` accept condition, the receive reset synchronizer's first stage,
``busy`` stuck at 1, ``buffer_sof`` stuck at 0 in ``head_lead`` of port 3,
``!free_valid`` in ``free_beat`` and the reset value of ``settle``.

Line rate with short frames
---------------------------

The line rate figure of ``workload`` uses frames of 1 to 32 lines drawn at
random, which hides the cost of short frames. Because each frame uses its
descriptor macro two or three times (Specification, Descriptor accesses),
frames that end often load the descriptor unit, the freeing walker and
the replay's frame boundaries more than long ones. ``frame_mix`` offers
each port frames of n lines, each followed by a one-line frame (n+1
below), for n of 1, 2, 3, 4 and 8. The source keeps ``valid`` high, the
MAC is ready in 25 of every 36 evenly spaced cycles, and the far end
acknowledges each frame after 50 ns. Each pattern runs for 400 cycles and
is then measured over 3,600 cycles, in which 2,500 lines are offered at
line rate.

The replay windows repeat the patterns from 2+1 on. Before each one the
sources stop and the ports drain. The pattern then runs for 300 cycles,
and the far end drops the fourth frame after the one that it expects. The
window opens 144 cycles after the NAK has reached all ports, and the
replay must last through it.

The pass rule is that of ``workload``. Lines moved over lines offered,
rounded to permille, must be 1000. Egress lines are counted against the
cycles in which ``egr_ready`` was high, and ingress lines against 2,500.
In live mode ingress moves at the pace of the egress, and the cut-through
path can hold up to four beats (``LIVE_SKID``) at either end of the
window, so the ingress count may fall short of 2,500 by that much.

Results
~~~~~~~

The table gives the lines that port 0 moved of 2,500 in each window,
ingress first and egress second. The first column is ``frame_mix`` seed
13 of commit ``5c882eb`` on the RTL of ``0389be4``, in which each replay
window followed the one before without a drain and the 1+1 replay window
was part of ``frame_mix``. The second is ``frame_mix`` and
``one_line_replay`` seed 13 of commit ``54b8aca`` on the RTL of
``0156806``, where the other three ports are within three lines of port 0.

.. list-table::
   :header-rows: 1

   * - Frames and mode
     - RTL of ``0389be4``
     - RTL of ``0156806``
   * - 1+1, live
     - 915, 922
     - 2,496, 2,500
   * - 2+1, live
     - 1,304, 1,306
     - 2,496, 2,500
   * - 3+1, live
     - 1,787, 1,787
     - 2,497, 2,500
   * - 4+1, live
     - 2,250, 2,253
     - 2,497, 2,500
   * - 8+1, live
     - 2,497, 2,500
     - 2,497, 2,500
   * - 2+1, replay
     - 1,059, 1,060
     - 2,500, 2,500
   * - 3+1, replay
     - 1,439, 1,444
     - 2,500, 2,500
   * - 4+1, replay
     - 2,000, 2,003
     - 2,500, 2,500
   * - 8+1, replay
     - 2,500, 2,495
     - 2,500, 2,500
   * - 1+1, replay (``one_line_replay`` on ``0156806``)
     - 784, 838
     - 1,814, 1,866

``frame_mix`` passes on ``0156806`` and runs in the ``[[extra_bench]]``
lists of both sign-off configurations. A temporary variant of the
testbench that traced the admission terms of port 0 found three causes on
``0389be4``, each hiding the next, and commit ``0156806`` removes them:

* The freeing walker read one descriptor at a time and freed one frame
  every four cycles. Acknowledged lines piled up until the window was
  full, and ``admit`` held ready low. The walker now keeps three reads in
  flight.
* During a replay the frame after a one-line frame waited a cycle for its
  start flag, missed its bank slot and waited four cycles more. The replay
  now registers the flag for the frame after next as well.
* With both fixed, one-line frames alone met the admission count of
  descriptor writes, which held ready low two cycles in six. Each
  descriptor write queue now has three entries.

One-line frames during a replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One-line frames alone still replay below line rate. During a replay the
replay fetch and the walker each need a descriptor read per frame, and the
descriptor unit returns one read a cycle. The replay therefore sends at
most one frame in two cycles, 72% of line rate (Specification, Descriptor
accesses). ``one_line_replay`` holds this window to line rate and fails as
a listed miss. It is in no run list, because coverage and mutants stop
when a run fails without a mutant. In seed 13 port 0 moves 1,814 ingress
lines (726 permille) and 1,866 egress lines (746 permille), and the other
ports are within three lines. The window opens while the walker can still
fall behind, which puts the figure a little above the bound. A temporary
variant that repeated the window five times moved 1,800 ingress and 1,804
egress lines (720 and 722 permille) from the second window on.

Replays that start during a replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``0156806`` the order of commit ``5c882eb``, with no drain between the
replay windows, also failed the 4+1 and 8+1 replay windows on ingress, by
3 to 10 lines (995 to 999 permille on the four ports). Each rewind there
started during the replay before and added to its lag behind ingress. A
temporary variant that ran one pattern in five replay windows without
drains gave 2,500 ingress lines in the first two windows and 2,490 to
2,495 from the third on, for each pattern from 2+1 to 8+1. The replay was
then 204 to 209 cycles behind ingress, and port 0 admitted frames with up
to 190 lines unacknowledged against a window of 224 to 227 lines, which
admits a frame of MTU size (32 lines) only up to 192 to 195. The window
of Interface covers one round trip and two frames of MTU size but not the
lag of a replay, and it was the window that held ingress back. For this
reason ``frame_mix`` drains the ports before each replay window.

Replays and rewinds
-------------------

Replay counts
~~~~~~~~~~~~~

The reference model counts a frame each time a replay starts it again at
egress after its first beat has moved before, as a whole first beat or as
an aborted one. Each read of ``REPLAYS`` is checked against these events as
they fall around the read. At the end of every run, once the ports are
quiet, the testbench reads ``REPLAYS`` of each port once more, and the sum
of all reads since the last core reset must equal the model's count
exactly. A read cancelled by ``cfg_rst_n`` may have cleared the counter,
and after one the sum may only fall short.

``two_port_replay`` adds two directed kinds of NAK on all four ports, with
frames of 24 to 32 lines. First the far end NAKs a live frame 4 to 16 ns
after its first beat has left, so the NAK arrives partway through the
frame, and then the next frame in the same way while the replay that
follows sends it for the first time. Each port must cut at least four
frames partway through. Then, during a replay that trails the frames
never sent by 32 lines or more, the far end NAKs the first of them. That
frame and the later ones are new at the pins, so they must not count.
The run passes with seeds 1 to 40.

Rewinds during a replay
~~~~~~~~~~~~~~~~~~~~~~~

A rewind during a replay aborts the open frame and restarts the replay. The
egress may then be idle until the first replayed beat, which Interface
(Timing at the pins) allows until the 13th edge after the NAK leaves the
receive crossing (C3). Outside that span the port must carry a beat in
each cycle in which ``egr_ready`` is high, because the MAC takes at most
the line rate.
The testbench judges this rule only while the replay has at least
``mtu_lines`` + 32 lines left to send. The margin covers the egress buffer
of 16 lines and the reads in flight, so the replay never waits for a
frame still arriving. For a timeout the allowed span starts at the
earliest cycle in which it can have fired.

The last phase of ``nak_storm`` drains the ports and then offers frames of
6 to 16 lines at line rate, with the MAC ready in 25 of every 36 evenly
spaced cycles and each frame acknowledged 150 ns after it ends. A lost
frame starts a replay on every port. Counting starts once every replay
trails ingress by the margin above. Three times the far end then loses a
frame that the replay sends, so that its NAK rewinds the replay again. In
seed 2 every port saw three such rewinds. Port 0 moved 892 beats in 913
ready cycles, with 21 idle cycles before first replayed beats and none
otherwise, and the other ports moved 890 to 897 beats with no idle cycle
otherwise. The run passes with seeds 1 to 40.

NAKs of frames never sent
~~~~~~~~~~~~~~~~~~~~~~~~~

During a replay, ``unsent_nak`` NAKs, on all four ports, the frame two
after the first one that has never started at egress, so that the NAK
acknowledges two frames that are never sent. A replay of frames sent
before follows, and the whole is done twice. A third round stops ingress at
a frame boundary behind such a replay and NAKs the frame after the newest,
which acknowledges every frame that the replay has not yet started. Every
read of ``REPLAYS`` must count only the frames that a replay started again
after they had started at egress before.

The run passes with seeds 1 to 10. On the RTL of commit ``222235d``, where
the egress advanced ``fresh_seq`` (the next frame not yet started at the
pins) only when a first beat with that number moved, seeds 1 to 10 all
failed: in seed 1 the far end of port 0 sent the NAK of frame 1144 at cycle
2,050, with frames 1142 and 1143 never sent, and the next read of
``REPLAYS`` returned 76 where the model expected 13 (``REPLAYS read 76,
expected 13 to 13`` at cycle 3,075).

Rewinds to short frames
~~~~~~~~~~~~~~~~~~~~~~~

``rewind_rate`` fails as a listed miss and is in no run list. It runs the
last phase of ``nak_storm`` with frames of 1 to 16 lines. In seed 1 the NAK
of port 2 named frame 1777, of two lines, and left the crossing at cycle
2,639. The first replayed beat came in time, but frame 1778 started only at
cycle 2,658, and the ready cycles 2,655 and 2,656 carried no beat
(``egress idle in ready cycle 2655 of a replay, 16 cycles after its last
rewind``). Over the window port 2 moved 893 beats in 914 ready cycles, with
17 idle cycles before first replayed beats and 4 idle otherwise. Nine of
seeds 1 to 10 fail. With the shortest frame of the phase set to 1, 2, 3, 4
and 5 lines in a temporary build of ``nak_storm``, 19, 18, 17, 8 and 5 of
seeds 1 to 20 failed, and none from 6 lines on.

The replay empties its queue of descriptors fetched ahead at every rewind.
The NAK's own descriptor read gives the named frame, whose reads start at
once. The fetch of the next frame's descriptor is requested only after the
cycle that loads the rewind, and its data returns two cycles after the
fetch is accepted. A trace of ``rrb_port_replay`` in a temporary copy of
the testbench (``nak_storm`` seed 1 with frames from one line, port 2)
shows the rewind at cycle 6,319, the five reads of the named frame in
cycles 6,320 to 6,324, the next descriptor fetched at cycle 6,322 and
returned at 6,324, and the next frame's first read at 6,329. That read
missed its bank slot and waited four cycles. After a rewind the egress
buffer is empty and the gap reaches the pins, here in ready cycle 6,335.
In the sweeps a named frame of six lines or more covered the fetch, which
is why the phase of ``nak_storm`` uses frames of at least six lines. By
the RTL the same fetch follows a rewind from live mode and a timeout,
which the rule does not judge.

Live frames after a NAK of the next frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``live_after_nak`` fails as a listed miss and is in no run list. A NAK of
the frame after the newest acknowledges the frame still arriving and starts
a replay with nothing to send, which waits for that frame's last beat. The
rest of the frame, about 40 beats, therefore goes into the pool alone at
the replay's rate. The next frame starts too late to join the replay and
is sent live while the MAC is in a burst. Twelve rounds cover NAKs after
2, 5 and 8 beats and gaps of 2 to 5 idle cycles.

With only the ingress part of commit ``dc076bb`` undone in a copy of the
RTL, the live limit of 28 beats in 34 cycles also counts the beats into
the pool alone. It then holds the live frame a few beats in, and seed 22
fails in the two rounds with the NAK after two beats and gaps of 2 and 3
cycles:

.. code-block:: text

   BENCH FAIL cycle 2345 port 0: egress underrun inside frame 1227 at beat 4 of 7 (ingress cycles 2336 to -1, sent 1 times, egress started 5 cycles after ingress)

On the current RTL no frame underruns, but seed 22 fails with 127 errors
of another rule. Ingress takes up to 31 beats in 36 cycles as the replay
ends, and the testbench allows 25 plus the four beats of ``LIVE_SKID`` in
any window:

.. code-block:: text

   BENCH FAIL cycle 2340 port 0: ingress took 30 beats in 36 cycles

In that round the pool alone took 25 beats in cycles 2,307 to 2,332, and
the live frame took a beat in every cycle from 2,336. Seeds 23 to 27 fail
in the same way on both copies. Interface (Ingress) limits ingress to 25
beats in 36 cycles during a replay and lets it move at the pace of the
egress in live mode, but gives no limit for a window across the end of a
replay. A live frame that starts at once must take more than 29 beats in
such a window to keep up with the MAC, and a port that keeps to 29 must
hold that frame's first beat until the beats into the pool alone have
left its count. Either Interface states the larger count, or the ingress
holds the first beat of a live frame by the count of all beats. Until one
of them changes, no run fails without the live limit's change and passes
on the current RTL. The run takes about 0.1 s (4.2 us simulated). The
twenty-six runs of the run lists all pass on the copy without the change.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail on a bad input in a copy outside the
repository. With ``& ~fresh`` removed from ``replay_sent`` in a copy of the
RTL, ``two_port_replay`` seed 6 fails with ``REPLAYS read 57, expected 21 to
21`` and ``REPLAYS total 57, expected 21 frames started again at egress``
on port 0. With the allowed span after a rewind cut from 13 to 9 cycles in
a copy of the reference model, ``nak_storm`` seed 2 fails with ``egress
idle in ready cycle 5847 of a replay, 10 cycles after its last rewind`` on
port 0. The listed miss ``rewind_rate`` fails on the RTL as it stands.

``stop_at_echo`` fails on the RTL of commit ``222235d`` through the
assertion ``a_no_overwrite``. With that assertion disabled in a copy of
that RTL, seed 17 fails in its sixth round on the run's own check that
frames are admitted after the new link start:

.. code-block:: text

   cycle 14442: stop handshaken at 14399, echo left the crossing at 14405, STATUS 0x0
   cycle 15387 port 0: link up, sequence 2763, round trip 60 to 61 cycles
   BENCH FAIL cycle 15689 port 0: no frame admitted in 300 cycles after the link came up again

Seeds 1 to 20 of the thirteen runs of the run lists, with the testbench of
``b43bdba``, fail only ``workload`` seeds 12, 13 and 17 (998 and 999
permille, like the ``workload`` seeds under Seeds outside the run list) and ``csr_access`` seeds 6,
16 and 18 (``frame 2538 at egress, expected 2542`` on port 2 of seed 6,
``NAKS read 6, expected 7 to 7`` on port 1 of seed 16). All six fail with
the same lines on the testbench before the new checks. They were not traced.

Other known weaknesses
----------------------

* The reference model expects a replay timeout no later than the timeout
  after both the last ACK or NAK that counted and the last frame that the
  egress closed, and never while a frame is open at egress, because a frame
  must not time out before it has left whole. A timeout that comes late
  within that span is not caught.

* At a port whose gate is closed a receive word leaves the crossing one
  edge later than C3, as Interface (Timing at the pins) states and the last
  phase of ``link_start`` requires (The idle gate at the pins). The phase
  shows only that the gate is closed when the echo
  arrives, about 190 cycles after the probe beat, and not that it closes
  15 edges after the last busy cycle as the Specification says.
* The assertions inside ``rrb_port`` (read slots, committed reads, one
  return, credits, entries) are enabled by the partition's core reset, which
  the testbench holds from time zero. In a run that starts from random
  state without that reset they could fire on the first edges, as the
  pool's assertions did before they were made to wait for the first
  reset.
* The testbench does not toggle ``scan_clk`` or ``scan_en``. Shift mode is
  checked by the scan shift simulation of the netlist instead.
* The caught-frame case forces a held bank only with high probability,
  not in every seed.
* Interface, Resets, says that each reset lasts at least four cycles
  of its clock after the pin is released. A word sampled on the third
  ``rx_clk`` edge after the release is already counted in ``RX_DROPPED``
  on this RTL. This was seen with a temporary variant of ``reset_rx``
  that placed one word on each of the first six edges after port 1's
  release.
* The seed sweep under Seeds outside the run list failed 13 of 480 runs
  on the RTL of commit ``ef213fe``, and the changed lead is the cause of
  some of them. Only the three of ``two_port_replay`` were run again, on
  ``0156806``, and they pass.
* One-line frames alone replay at about 72% of line rate, and
  ``one_line_replay`` fails as a listed miss (Line rate with short
  frames).
* No run holds ingress to line rate across rewinds that start during a
  replay. The window then limits ingress (Replays that start during a
  replay). Only the egress is held to line rate across them (Rewinds
  during a replay).
* The egress rule of Rewinds during a replay is judged only for rewinds
  while a replay trails ingress, not for the first rewind from live mode.
  No phase fires a timeout during such a replay. With the settings of the
  phase a timeout of two round trips outlasts the backlog that the window
  allows.
* Only ``frame_mix`` seed 13 was run for the short-frame mixes, in the
  extra bench, so no release counts it.
* No run catches ``buffer_sof`` stuck at 0 in ``head_lead`` on the current
  RTL (The head_lead survivor).
* ``live_after_nak`` fails as a listed miss, on the ingress rate across
  the end of a replay (Live frames after a NAK of the next frame).
* After a rewind to a frame of five lines or fewer, the next frame's first
  read can miss its bank slot, and the egress idles in up to a few ready
  cycles. ``rewind_rate`` fails as a listed miss (Rewinds to short
  frames).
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
   * - Receive crossing resets
     - ``scripts/cdc_reset.sh``
     - a word that leaves the crossing because of a reset, a dropped word
       that ``RX_DROPPED`` misses, or a wrong ``RX_DROPPED``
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

Receive crossing resets
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/cdc_reset.sh`` simulates ``rrb_port_rx`` alone in Icarus, with
its crossing, its synchronizers and the Gray count behind ``RX_DROPPED``.
It checks the rules of Specification, Resets, and Interface, Resets, for a
reset of either side of the crossing. The receive side runs at 1066.56 ps
and the core side at 888.889 ps, with ``clk`` and ``sync_clk`` on the same
clock. The testbench (``tb/rrb_cdc_tb.sv``) numbers every receive word and
offers one in 85% of the receive cycles. Each trial sends words for 40 to
120 receive cycles, resets one side for 16 to 24 cycles of its own clock
(``rx_rst_sync_n`` or ``rst_n``), keeps sending for 60 to 150 receive
cycles, so that words arrive in the first cycles after the release, and
then waits 80 quiet core cycles before it counts.

The testbench's own ``rrb_sync`` (``tb/rrb_sync_model.sv``) is compiled in
place of ``rtl/rrb_sync.sv``, with the same name, parameter and ports. Each
bit reaches the first stage after its own path delay, drawn again before
every trial while the crossing is quiet. The delay never exceeds the
888.889 ps to which the partition's functional constraints bound every
path into a synchronizer. Every instance gets a delay, so bits that the RTL
adds through ``rrb_sync`` are covered without a change to the testbench.
The trials run at six settings.

.. list-table::
   :header-rows: 1

   * - Setting
     - Delays
     - Resets per side
   * - Request 0, 150, 300 or 600 ps late
     - Every bit of a multi-bit synchronizer (pointers, drop count) gets
       one delay, drawn up to the bound less the lag. Every one-bit
       synchronizer (requests, acknowledges) gets that delay plus the lag.
     - 40 at each lag
   * - Every bit apart
     - Each bit gets its own delay up to the bound. A bit that arrives
       less than 40 ps before an edge keeps the old value in the first
       stage for one more edge in half the cases, as a metastable flop can.
     - 100
   * - Request behind a word (core side only)
     - Multi-bit synchronizers get the whole bound and one-bit
       synchronizers no delay, with late resolution as above. Single
       words are sent, and the core reset starts on the edge after one
       leaves the crossing, when the next receive edge follows within
       2 to 38 ps.
     - 40

The last setting reaches the case that the write side's one-cycle wait
covers. The read pointer step of the word that left and the core reset's
request are launched one core edge apart. At the bound both reach the
receive side in the same instant, less than 40 ps before its next edge, so
in about a quarter of the trials the pointer resolves one edge after the
request. No other word is in the crossing, and the count must then be that
of the words refused in the reset. A trial also fails when no word leaves in
a suitable cycle within 2,000 tries.

The testbench fails a trial on any of these:

* A word leaves the crossing out of order, twice, or after being written
  while its side was in reset (a spurious word).
* ``RX_DROPPED`` grows by fewer than the words that reached the crossing on
  or after the first edge of a core reset and never left it. Words that
  reached it earlier and never left may be counted or not.
* ``RX_DROPPED`` grows by more than the words that never left.
* ``RX_DROPPED`` steps back without a receive reset, or shows more words
  than can have been dropped since the last receive reset. It is checked in
  every core cycle whose value a register read can return, which excludes
  the first cycle after a core reset.

The last line gives the count of failed trials of each kind (a spurious
word, an uncounted word, an overcount, a wrong ``RX_DROPPED``).

The script builds from ``rtl/rrb_pkg.sv``, ``rtl/rrb_cdc_fifo.sv`` and
``rtl/rrb_port_rx.sv``, and finds any other module that they instantiate
in ``rtl/`` by its name. It needs the ports of ``rrb_port_rx`` and those of
``rrb_sync`` (``WIDTH``, ``clk``, ``d``, ``q``) as they are, and fails when
no synchronizer of the model resolved late, because the model was then not
in use. With ``-p PATCH`` it applies the patch to a copy of ``rtl/`` and
``tb/`` first, and ``-r SEED`` changes the seed (1 by default). A run takes
about 13 s and ends with ``CDC RESET PASS`` or ``CDC RESET FAIL``, and the
script exits with 1 on a failure, a compile error or a time-out of 120 s.

The check passes on the current RTL with seeds 1 to 4 (560 trials each).
CI also runs it with two patches under ``tests/cases/cdc_reset_bad`` and
expects each to fail. ``flush_without_wait.patch`` removes the write side's
one-cycle wait, so that it counts the words to clear on the edge on which
it first sees the read side's request. Seed 1 then fails 16 of the 40
trials of the last setting on an overcount and passes all others (seed 3
fails 7). The pointer step of the word that had left was still one edge
behind, and that word was counted as well:

.. code-block:: text

   cdc: at 155276.194 ns, core reset 5, request behind a word: RX_DROPPED grew by 2, but only 1 words were lost
   CDC RESET FAIL: 16 of 560 resets failed, 0 with a spurious word, 0 with an uncounted word, 16 with an overcount, 0 with a wrong RX_DROPPED

Before the last setting was added, the check passed without the wait.
``one_step_clear.patch`` restores the crossing of commit ``222235d``. On
that crossing seed 1 fails 334 of 560 trials, none of them in the last
setting. A receive reset clears the Gray write pointer in one
edge while its request is still crossing, so when the pointer arrives
first, the core side pops the entry at its read pointer. That entry holds
either the word written on the reset edge (``word 41745, written during a
receive reset, left the crossing``) or a word already delivered (``stale
word 29027 left the crossing after word 29034``). After a core reset the
receive side keeps writing until the core side's request has crossed, and
those words are cleared uncounted (``RX_DROPPED grew from 4 to 20, but 17
words that reached the crossing from the core reset on never left it``).
The one-edge clear of the drop count shows ``RX_DROPPED`` values that never
occurred (``RX_DROPPED read 451 after it read 588``).

.. list-table::
   :header-rows: 1

   * - Setting
     - Receive resets failed
     - Core resets failed
     - Wrong ``RX_DROPPED``
   * - Request 0 ps late
     - 0 of 40
     - 39 of 40
     - 0
   * - Request 150 ps late
     - 8 of 40
     - 40 of 40
     - 0
   * - Request 300 ps late
     - 12 of 40
     - 39 of 40
     - 0
   * - Request 600 ps late
     - 28 of 40
     - 39 of 40
     - 0
   * - Every bit apart
     - 31 of 100
     - 98 of 100
     - 24 receive resets

Every receive reset that failed in the lag settings failed on a spurious
word. Every core reset that failed, failed on an uncounted word. Seeds 2 and 3
fail 335 and 338 trials in the same way.

The word checks were also run on a copy of that crossing whose pointers are
cleared only at power-up and never move on a reset edge, so that it loses
no word (it breaks the rule that both pointers return to zero). Seed 1
then passes all 260 core resets and all 160 receive resets of the lag
settings, and fails only 25 receive resets with the bits apart, each on
``RX_DROPPED``, whose clear was left as it is.
