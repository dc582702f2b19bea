Protocol models
===============

The retry protocol and the port's replay pipeline are checked with two
Murphi models under ``model/``. They are run by ``make model`` (or
``make -C model``) outside CI. Each model is translated to C by rumur,
compiled with ``-O2 -mcx16``, and run with two threads and a limit of five
minutes. The target fails on an error, a failed invariant or liveness
property, a deadlock, or the time limit. Outputs and logs are written to
``build/model``.

Link model
----------

``rrb_link.m`` holds one sender port, the far end, and the two links between
them. The forward link carries frames and probes, and may drop or corrupt
any of them. A corrupted message is detected by the far end and treated as
lost, which makes the far end send a NAK. The reverse link carries ACK, NAK
and ECHO, may drop them, and never reorders them. The sender can be reset at
any time, alone, and then runs link start as described in the interface
(section "Link start"). The replay timeout can fire in any cycle in which
frames are unacknowledged, so it also races every ACK and NAK.

Every message that reaches a state has its own case. A message that no case
takes is an error, as is an ACK or NAK outside the window while the link is
up, except the repeat of the last ACK.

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

With the sizes above the model has 482,512 states and runs in about 10 s.
It passes with windows of up to 6 frames (2,643,280 states, 69 s). At a
window of 7 the far end can no longer tell a repeated frame from a gap and
answers with an ACK outside the window.

Replay pipeline model
---------------------

``rrb_replay.m`` holds one port's replay pipeline cycle by cycle, with its
tables, and the banks it writes and reads. A second port reads in every one
of its slots and offers writes at random, which is the load that delays
writes most. Bank ``b`` serves reads of port ``(t - b) mod 4`` in cycle
``t``. Slots 2 and 3 belong to ports that are not modelled and are free for
writes. The model holds:

* the write pointer, the committed pointer (over the done pulses of the
  banks), the ack pointer and the replay read pointer,
* two write entries per bank and port, with credits, and round robin
  between ports for the slots that no read takes,
* the read request, the bank output register and the port's input
  register, with reads in flight discarded after a rewind,
* the egress FIFO and the egress, in live and replay mode,
* the ingress rate limit and the MAC's line rate, both scaled to 2 beats in
  any 3 cycles,
* ACK of the oldest frame once it has been sent whole, and NAK or timeout
  of any frame that has been started at egress.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Banks
     - 4
     - 8
   * - Read slots
     - 4
     - 4
   * - Ports
     - 2
     - 4
   * - Region
     - 8 lines
     - up to 1024 lines
   * - Largest frame
     - 3 lines
     - ``mtu_lines``
   * - Read latency
     - 3 cycles
     - 5 cycles
   * - Egress FIFO
     - 3 lines
     - set by the RTL
   * - ``CATCH_LEAD``
     - 2 lines
     - 8 lines

The model checks that a replay never reads a line that is unwritten or has
been overwritten (a ghost parity of the writes to each line is compared at
the macro read), that every read is served in its slot, that at most one
read returns to the port in a cycle, that the write pointer never enters a
line that is unacknowledged or still to be replayed, that egress never
underruns inside a frame once it has started, in live or replay mode, and,
as a liveness property, that from every state the port can reach a state
with nothing unacknowledged and no replay.

Lead for a frame still arriving
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the scaled model a lead of one committed line underruns egress. The
frame's second line waits in its bank behind the other port's writes while
the MAC takes the first line. The lead that the scaled model needs is found
by raising ``CATCH_LEAD`` until the check passes. Note that the lead must
cover the longest write wait at the MAC's rate, and that a lead of
``MTU_LINES`` is the same as waiting for the whole frame.

With two banks and a slot period of two, both ports reading at full rate
take every bank slot, no write lands, and every lead short of the whole
frame underruns. The model therefore keeps the design's ratio of two banks
per reading port.

At the sizes above the model does not yet finish within the limit. It
stops after about 2.4 million states with 850,000 still queued, so the
lead of 2 lines is not yet shown to be enough and ``make model`` fails on
this model.

What the models leave out
-------------------------

* Frames are single messages in the link model, so the abort of a frame
  open at egress is not modelled there. The replay model closes the open
  frame at once on a rewind and does not model the abort beat.
* The probe timer, the round trip filter, the window computation and the
  timeout value are not modelled. The timeout is allowed in any cycle.
* The replay model has one port in full and the other as a source of read
  slots and writes. Egress back pressure other than the MAC's line rate,
  descriptor contents, line data, disable, and the receive crossing are not
  modelled.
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
  delivered frame, and the sender must discard that ACK without error when
  it is one below the window.
* A frame still arriving is complete for the caught-frame rule only when
  its last line is committed, not when its last beat is accepted at
  ingress.
* Egress can only avoid underruns if the MAC takes beats at no more than
  the line rate. The ingress rate limit must not hold off a beat of a frame
  that is being forwarded live while the MAC is ready.
