Protocol models
===============

The retry protocol and the port's replay pipeline are checked with two
Murphi models under ``model/``. They are run by ``make model`` (or
``make -C model``) outside CI. Each model is translated to C by rumur,
compiled with ``-O2 -mcx16``, and run with four threads and a limit of five
minutes. The target fails on an error, a failed invariant or liveness
property, a deadlock, a missing ``No error found`` line, or the time limit.
Outputs and logs are written to ``build/model``.

Link model
----------

``rrb_link.m`` holds one sender port, the far end, and the two links between
them. The forward link carries frames and probes, and may drop or corrupt
any of them. A corrupted message is detected by the far end and treated as
lost, which makes the far end send a NAK. The reverse link carries ACK, NAK
and ECHO, may drop them, and does not reorder them. The sender can be reset
at any time, alone, and then runs link start as described in Interface
(Link start). The model holds the first link-start probe until
both links are empty, which is what a first probe ``PROBE_INTERVAL`` cycles
after link start gives when ``PROBE_INTERVAL`` exceeds the longest round
trip. Echoes that arrive before that probe are discarded. Later link-start
probes may leave at any time, which covers the design's fixed interval.
The replay timeout can fire in any cycle in which frames are
unacknowledged, and it therefore also races every ACK and NAK.

Each message that can reach a state is handled by a rule of that state. A
message that no rule takes is an error, as is an ACK or NAK outside the
window while the link is up, except the repeat of the last ACK.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Sequence numbers
     - modulo 8
   * - Window
     - 3 frames
   * - Messages in flight on each link
     - 2
   * - Link-start timestamps
     - 2 values

The model checks the following:

* the far end delivers frames in the order they were admitted, with no gap
  and no repeat, using a ghost number carried by each frame,
* every frame covered by an ACK or NAK was delivered,
* a frame is held until it is acknowledged and the replay has passed it,
  and a replay never sends a freed frame,
* at link up, the expected sequence number in the echo equals the far end's
  and no frame is in flight,
* from every state, the far end can deliver every sequence number and the
  sender can reach a state with nothing unacknowledged (liveness, which also
  rules out deadlock).

With the sizes above the model has 482,512 states and runs in 8 s.
It passes with windows of up to 6 frames (2,643,280 states, 69 s). At a
window of 7 the far end can no longer tell a repeated frame from a gap and
answers with an ACK outside the window.

Replay pipeline model
---------------------

``rrb_replay.m`` holds one port's replay pipeline cycle by cycle, with its
tables, and the banks it writes and reads. A second port reads in all
of its slots and offers writes, which is the load that delays writes most.
Bank ``b`` serves reads of port ``(t - b) mod 4`` in cycle ``t``. Slots 2
and 3 belong to ports that are not modelled and are free for writes. The
model holds:

* the write pointer, the committed pointer (over the done pulses of the
  banks), the ack pointer and the replay read pointer,
* two write entries per bank for this port, with credits, one write entry
  per bank for the other port, and round robin between ports for the slots
  that no read takes. Round robin lets at most one write of the other port
  pass each of this port's writes, and the other port's entry refills before
  the bank's next free slot, so a second entry would add no wait,
* the read request, the bank output register and the port's input
  register, with reads in flight discarded after a rewind,
* the egress FIFO and the egress, in live and replay mode,
* the ingress rate limit and the MAC's line rate, both scaled to 2 beats in
  any 3 cycles,
* ACK of the oldest frame once it has been sent whole, and NAK or timeout
  of any frame that has been started at egress,
* admission of a frame only while the held lines plus ``MTU_LINES`` fit the
  window.

The model checks the following:

* a replay never reads a line that is unwritten or has been overwritten (a
  ghost parity of the writes to each line is compared at the macro read),
* each read is served in its slot,
* at most one read returns to the port in a cycle,
* the write pointer never enters a line that is unacknowledged or still to
  be replayed,
* egress never underruns inside a frame once it has started, in live or
  replay mode,
* from every state the port can reach a state with nothing unacknowledged
  and no replay (liveness).

Sizes
~~~~~

The model is cut down to the sizes below so that it finishes well inside
the limit. Every check above is kept.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Ports
     - 2
     - 4
   * - Banks
     - 4
     - 8
   * - Read slots
     - 4
     - 4
   * - Write entries per bank
     - 2 (other port 1)
     - set by the credit loop
   * - Region
     - 4 lines (8 in ``rrb_replay_wrap``)
     - up to 1024 lines
   * - Window
     - 4 lines
     - up to the region
   * - Largest frame
     - 2 lines
     - ``mtu_lines``
   * - Writes of the other ports
     - at most one every second cycle, to any bank
     - one line per 1.44 cycles per port, bank by bank in turn
   * - Read latency
     - 3 cycles
     - 5 cycles
   * - Egress FIFO, reads in flight included
     - 5 lines
     - 16 lines
   * - ``CATCH_LEAD``
     - 2 lines (the whole frame)
     - 8 lines

The model is run at two sizes. ``rrb_replay`` has a region of 4 lines,
equal to the window as on a long link, so a replay, an ACK and a new frame
meet in one line. ``rrb_replay_wrap`` (built from it by ``sed``) has a
region of 8 lines and the same window, as on a short link. Two lines then
share each bank and its write entries, and done pulses must be matched to
the older of them. The region must stay a multiple of the bank count,
because the model renumbers lines and banks together (see below).

The egress FIFO follows the design's sizing rule. It covers a missed read
slot plus the read latency at the MAC's rate, which in the model is 7
cycles and 5 beats. With a window of 4 lines the FIFO never holds more
than 3 lines, and the state counts are the same as with a depth of 3.

The other port's write rate is no weaker than the design for any single
write of this port, because what delays such a write is the writes of other
ports to the same bank. In the design a port writes line ``i`` to bank
``i mod 8`` and at line rate writes a given bank once every 11.5 cycles.
The three other ports together write it at most three times in that span.
The model's other port may aim all its writes at one bank, and a bank can
then receive one of its writes every 2 cycles. The bound is weaker for a long
run of this port's writes. A design port that writes just ahead of this
port in the same bank order can delay every one of its writes, while the
model's other port falls behind this port's 2 writes in 3 cycles after a
few lines.

Three further reductions merge states without removing behaviour. The
write pointer is kept at line 0 by renumbering every line, bank and slot
one lower after each ingress beat, so states that differ only in the
pointer's position merge. The two parity bits of a line whose last write
has landed and that no read is about to check are cleared. Fields of idle
entries, freed lines and middle lines of a frame are left undefined.

Results
~~~~~~~

Three variants of the replay model each break one rule. Each must stop
on the assertion given below within the limit, at the same sizes as the
replay model, which shows that the checks can fail.

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule broken
     - Expected assertion
   * - ``rrb_replay_lead1``
     - ``CATCH_LEAD`` of 1 line
     - egress underrun in a replayed frame
   * - ``rrb_replay_unacked``
     - admission counts only unacknowledged lines
     - write pointer entered a held line
   * - ``rrb_replay_ingress_end``
     - a caught frame counts as complete when its last beat is accepted
     - egress underrun in a replayed frame

The figures below are from ``make -C model`` in a fresh copy of the
repository, with four threads on a shared machine. The whole target takes
177 s. The state count at which a failing variant stops varies from run to
run with the thread schedule.

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Time
   * - ``rrb_link``
     - passes
     - 482,512
     - 8 s
   * - ``rrb_replay``
     - passes
     - 118,383
     - 45 s
   * - ``rrb_replay_wrap``
     - passes
     - 174,877
     - 74 s
   * - ``rrb_replay_lead1``
     - egress underrun in a replayed frame
     - 58,549
     - 3 s
   * - ``rrb_replay_unacked``
     - write pointer entered a held line
     - 974
     - under 1 s
   * - ``rrb_replay_ingress_end``
     - egress underrun in a replayed frame
     - 6,098
     - under 1 s

Most of the time of the passing runs goes to the liveness proof after the
search. With a limit of 5 s the target stops with ``FAIL, time limit``, and
a failing variant given a limit of 1 s stops with ``FAIL, time limit before
the expected error``.

Larger sizes do not finish inside the limit with four threads. The runs
below all have a region of 8 lines and hold the other port to one write
every second cycle unless noted.

.. list-table::
   :header-rows: 1

   * - Window
     - Largest frame
     - ``CATCH_LEAD``
     - FIFO
     - Outcome
   * - 8 lines
     - 3 lines
     - 2 lines
     - 3 lines
     - egress underrun in a replayed frame after 1,934,636 states, 102 s
   * - 8 lines
     - 3 lines
     - 3 lines
     - 3 lines
     - stopped at 3.65 million states after 218 s
   * - 8 lines
     - 2 lines
     - 2 lines
     - 3 lines
     - stopped at 2.77 million states after 187 s, about 490,000 queued
   * - 8 lines
     - 2 lines
     - 2 lines, other port one write every third cycle
     - 3 lines
     - stopped at 1.32 million states after 129 s, about 270,000 queued
   * - 6 lines
     - 2 lines
     - 2 lines
     - 3 lines
     - egress underrun in a replayed frame after 1,811,294 states, 169 s
   * - 6 lines
     - 2 lines
     - 2 lines
     - 5 lines
     - search of about 2.67 million states ends without an error after about
       270 s, liveness not proved within the limit

The underrun at a window of 6 lines comes from the FIFO and not from the
lead. Three committed 2-line frames are replayed back to back, the reads
fill the 3 entries, the read of the last line misses its slot, and it
returns 7 cycles later, after egress has taken the frame's first line.

Lead for a frame still arriving
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lead must cover, at the MAC's rate, the longest wait of a line between
ingress and commit plus the wait for its read slot after the commit (up to
3 cycles). The read latency does not count, because the first line of the
frame pays it too. In the model these two waits together are longer than
the MAC takes to drain the committed lines of any frame that the model can
hold. Any lead short of the whole frame therefore underruns. The first row of
the table above shows it for a lead of 2 lines in frames of 3 lines. The
third line's write waits in its bank, commits after its read slot has
passed, and egress runs dry before the next slot.

At the final sizes the lead of 2 lines is therefore the whole frame, and the
model checks the rule in that form. A caught frame starts once it is
committed in full, and the check fails with a lead of one line or when the
frame counts as complete at its last ingress beat.

The model does not confirm the design's figure. Its banks, ports and latency
are smaller and its write wait is different. What carries over is the form
of the rule (a lead in committed lines, counted at the MAC's rate) and the
need to cover the read slot wait as well as the write wait. An earlier
figure of 8 lines covered the 8-cycle write wait alone. With the read slot
added the span is 11 cycles, which the MAC can fill with a burst of one beat
a cycle. The design first used 12 lines, and now uses ``CATCH_LEAD`` = 23,
because the ingress rate limit can also hold the frame for 11 cycles, which
the model's rates of 2 beats in 3 cycles do not show (see Specification,
Frames still arriving). The directed testbench case below checks it.

With two banks and a slot period of two, both ports reading at full rate
take every bank slot, no write lands, and every lead short of the whole
frame underruns. The model therefore keeps the design's ratio of two banks
per reading port.

Counterexamples as testbench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is run in the testbench with the design's
``CATCH_LEAD`` and must pass there with the no-underrun assertion on
``egrN_valid``.

Replay catches a frame one line ahead (``rrb_replay_lead1``):

#. Port 0 sends a one-line frame and then the first line of a two-line
   frame at line rate, while another port replays at full rate.
#. A NAK of the two-line frame arrives in the cycle in which its second
   beat is accepted. In the same cycle the other port places a write in the
   bank of the second line.
#. The replay starts the frame with only its first line committed. The
   second line's write loses the bank's next free slot to the other port's
   write and commits one cycle after its read slot has passed.
#. The first replayed beat leaves egress. The next read slot of that bank
   comes four cycles later, so egress underruns after the first beat.

What the models leave out
-------------------------

* Frames are single messages in the link model, so the abort of a frame
  open at egress is not modelled there. The replay model closes the open
  frame at once on a rewind and does not model the abort beat.
* The probe timer, the round trip filter, the window computation and the
  timeout value are not modelled. The timeout is allowed in any cycle.
* The replay model has one port in full and a second port as a source of
  read slots and writes. The design's other two ports appear only as the
  free slots 2 and 3. Round robin therefore lets at most one other write
  pass each write of the port, where the design lets up to three pass.
* The replay model has 4 banks, a region of 4 or 8 lines, a window of 4
  lines and frames of at most 2 lines, against 8 banks, up to 1024 lines and
  ``mtu_lines`` in the design. Its read latency is 3 cycles, and its ingress
  and MAC rates are 2 beats in 3 cycles against 25 in 36.
* The replay model's lead of 2 lines is the whole frame. A lead shorter
  than a frame that still prevents underrun is not shown by any model.
* The passing replay runs have a window of 4 lines, so a replay reads at
  most two frames in a row. Longer replays are covered only by the run at
  a window of 6 lines in the table above, whose search finds no error but
  whose liveness proof does not finish.
* The replay model's other port writes at most one line every second
  cycle, so it cannot delay every write of a long run of this port's
  writes as a design port writing just ahead of it can.
* Egress back pressure other than the MAC's line rate, descriptor contents,
  line data, disable, and the receive crossing are not modelled.
* The link model does not bound the number of resets. The sender restarts
  the ghost frame numbers at link up, because no frame from before the
  reset can be delivered after it.

Decisions the specification must state
--------------------------------------

The modeller had to decide the following, and the specification must state
each of them.

* Link start must ignore every echo that was sent before the reset. The
  link-start probe carries the probe timer, which restarts at the end of
  every reset, so the first probe after each reset has the same timestamp.
  The model holds the first link-start probe until both links are empty. In
  the design this is a wait of at least the longest round trip before the
  first link-start probe, and ``PROBE_INTERVAL`` must exceed that round trip.
* Admission must count every held line, that is the unacknowledged lines
  and the acknowledged lines that the replay has not yet read, against the
  window. Counting only the unacknowledged lines lets the write pointer
  enter a line that an ACK freed but the replay still has to read.
* The far end must answer a repeated frame with an ACK of its last
  delivered frame, and the sender must discard that ACK (it is counted in
  ``RX_ERRORS``) when it is one below the window.
* A frame still arriving is complete for the caught-frame rule only when
  its last line is committed, not when its last beat is accepted at
  ingress.
* The derivation of ``CATCH_LEAD`` must include the wait for the read slot
  after the commit (up to 3 cycles) as well as the write wait, counted at
  the fastest rate at which the MAC may take beats.
* The egress FIFO, reads in flight included, must cover a missed read slot
  plus the read latency at the MAC's fastest rate. A shallower FIFO
  underruns in a replay of several short frames in a row.
* Egress can only avoid underruns if the MAC takes beats at no more than
  the line rate. The ingress rate limit must not hold off a beat of a frame
  that is being forwarded live while the MAC is ready.
