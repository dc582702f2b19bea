Specification
=============

Bitonto-RRB is the link-level retry buffer of a group of four 200G
long-reach switch ports, built in ASAP7 with a core clock of 1.125 GHz
(888.889 ps). Each port numbers the frames that the switch core sends it,
forwards each beat to its MAC and keeps a copy of each line in a shared
pool until the far end acknowledges the frame. On a NAK or a replay timeout
the port rewinds to that frame and sends it and all later frames again from
the pool, while new frames keep arriving. You find the pins, registers,
receive words and the timing at the pins in Interface, and this page does
not repeat them.

Figures marked (estimate) rest on the abstract views of the fakeram macros
(their LEF outline and a typical-only Liberty model) or on cell counts
before synthesis.

Levels and units
----------------

The design has two levels. The port partition ``rrb_port`` is hardened once
and placed four times, as ``u_port0`` to ``u_port3``. The top
``bitonto_rrb`` holds the pool, the crossbars, the bank arbiters, the clock
root and the AXI4-Lite decoder. Constants that both levels use (bank count,
line, sequence and descriptor widths) are kept in the package ``rrb_pkg``,
because a hardened partition cannot take a parameter override.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - rrb_port
     - ``rrb_port_ingress``
     - Ingress handshake, frame numbering, admission against the window,
       the MTU and the free descriptors, pool write requests
   * - rrb_port
     - ``rrb_port_desc``
     - 512 descriptors in two ``fakeram7_256x32`` macros, even and odd
       sequence numbers
   * - rrb_port
     - ``rrb_port_rx``
     - Receive input register, crossing to core_clk, decode of ACK, NAK
       and echo words
   * - rrb_port
     - ``rrb_port_retry``
     - Acknowledged and oldest unacknowledged frame, freeing of lines,
       NAK and timeout handling
   * - rrb_port
     - ``rrb_port_replay``
     - Replay reads timed to their bank slots, read-after-write guard,
       catch-up to live traffic
   * - rrb_port
     - ``rrb_port_egress``
     - Cut-through path, FIFO for pool reads, egress register, abort of an
       open frame
   * - rrb_port
     - ``rrb_port_probe``
     - Probe timer and timestamp, round-trip filter, window and timeout
   * - rrb_port
     - ``rrb_port_csr``
     - Port registers and counters behind the ``csr_`` bus
   * - rrb_port
     - ``rrb_port_clock``
     - Regional clock gate and its enable, receive reset synchronizer,
       test bypass
   * - bitonto_rrb
     - ``rrb_clock_root``
     - Scan clock muxes, cfg_clk divider aligned by ``cfg_sync``, core and
       cfg reset synchronizers
   * - bitonto_rrb
     - ``rrb_bank_pair`` (4)
     - Two banks and the pair's regional clock gate
   * - bitonto_rrb
     - ``rrb_pair_return`` (4)
     - The pair's stage of the read return chains
   * - bitonto_rrb
     - ``rrb_bank`` (8)
     - Write entries of each port, read slot check, write arbiter, write
       mux, ``fakeram7_256x256`` and output register
   * - bitonto_rrb
     - ``rrb_pool_bus``
     - Read slot counter, bank pair wake-up and the four columns
   * - bitonto_rrb
     - ``rrb_pool_column`` (4)
     - Write broadcast and read return registers of one port, in its column
   * - bitonto_rrb
     - ``rrb_axi_lite``, ``rrb_csr``
     - AXI4-Lite slave on cfg_clk, region registers, global enable and the
       ``csr_`` bus to the ports

Each SRAM, clock gate, clock mux, synchronizer and reset synchronizer is
instantiated through its wrapper (``rrb_sram_256x256``, ``rrb_sram_256x32``,
``rrb_clock_gate``, ``rrb_clock_mux``, ``rrb_sync``, ``rrb_reset_sync``,
``rrb_cdc_fifo``). Functional registers have a synchronous reset or none,
because the ASAP7 library has no scan flop with an asynchronous reset. Only
the reset synchronizers assert asynchronously.

Pool and descriptors
--------------------

The pool has ``NUM_BANKS`` = 8 banks of one ``fakeram7_256x256`` each and
holds 8 x 256 = 2,048 lines of 256 bits. Line L lies in bank L mod 8 at row
L div 8, which are bits 2:0 and 10:3 of the 11-bit line number. Each port
is given a region of consecutive lines from ``REGION_BASE``. Because base
and size are multiples of 8, a port writes the banks in turn and loads them
evenly. You set the regions while the ports are disabled.

A line holds 32 bytes. At 200 Gb/s a port moves one line every
256 bit / 200 Gb/s = 1.28 ns, which is 1.44 core cycles (781.25 M lines/s).
A region of 1024 lines, half the pool, holds 1024 x 1.28 ns = 1.31 us of
traffic.

Each port has 512 descriptors of 32 bits in two ``fakeram7_256x32`` macros,
one for even and one for odd sequence numbers. The descriptor index is the
low nine bits of the 12-bit sequence number. The sequence space is therefore
eight times the descriptor count, which lets the port tell an ACK or NAK
outside the window of sent frames from one inside it. 512 descriptors cover
a full 1024-line region of 64-byte frames.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - First pool line of the frame
   * - 19:11
     - Line count less one (up to 512 lines, which covers the largest
       ``MTU`` value of 16,383 bytes)
   * - 24:20
     - Valid bytes in the last beat, 0 meaning 32
   * - 31:25
     - Unused, written 0

A descriptor is written once, when its frame's last beat has been taken.

Descriptor accesses
~~~~~~~~~~~~~~~~~~~

Each frame uses its macro two or three times. Its descriptor is written
when the frame ends, read by the freeing walker once the frame is
acknowledged and passed by any replay, and during a replay read once more
when the replay fetches it ahead of its reads. A NAK or timeout adds a
read of the frame that it names. The NAK's read takes its macro at once.
The other reads come from the timeout, the replay fetch and the walker, in
that order of priority. They share one return register, and at most one
of them is performed a cycle.

At line rate one-line frames end 1 / 1.44 = 0.69 times a cycle. The walker
must free frames as fast as they end, or acknowledged lines stay held and
the window stops ingress. A walker read takes four cycles from its request
to the freed lines, so a walker with one read at a time frees 0.25 frames a
cycle and holds back every mix that averages fewer than 0.69 / 0.25 = 2.8
lines a frame. The walker therefore issues a read each cycle. The data of
a read returns two cycles after the read is accepted, and one read a cycle
keeps two in flight. Because the request is registered and decided while
those two still count, the walker's limit (``WALK_AHEAD``) is three.
Consecutive frames alternate between the macros, and a read held by a NAK
read stops reads on the other macro, which keeps the reads in order.

During a replay the fetch and the walker need one read each per frame.
With the one return register they keep up only while frames average at
least 2 x 0.69 = 1.39 lines. A stream of one-line frames therefore replays
at no more than one frame in two cycles, 72% of line rate. Frames of
64 bytes or more take two lines and are not limited.

Descriptor write queue
~~~~~~~~~~~~~~~~~~~~~~

A descriptor write waits in a queue of ``QUEUE`` = 3 entries behind its
macro until the macro is free. A NAK read goes ahead of it, and so do fetch
and walker reads while fewer than two writes wait. The ingress admits a
frame at its first beat only if the write of that frame will find an entry
even when no earlier write of the same parity drains. It counts the writes of
the parity in its input register, in the write register ``desc_write`` and
in the queue, which ``rrb_port_desc`` reports as ``room`` (one more write
fits) and ``spare`` (two more fit).

When no read is in the way, the write of a frame whose last beat is taken at
the pin in cycle P is counted for four cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place of the write
   * - P + 1
     - Ingress input register, last beat
   * - P + 2
     - Write register ``desc_write``
   * - P + 3
     - Queue entry, macro operation prepared
   * - P + 4
     - Macro write, entry released at the end of the cycle

``ing_ready`` for cycle S is decided in cycle S - 1. One-line frames can
end in consecutive cycles, and each parity then ends a frame every second
cycle. Of the earlier frames of the same parity, those that ended in
S - 2 and S - 4 are still counted in S - 1, so the frame being admitted
needs a third entry. Three entries keep one-line frames at line rate. Two
would hold the first beat two cycles in six.

A read that takes the macro ahead of a write keeps that write counted one
cycle longer, and a single such cycle can hold ``ing_ready`` low for a cycle
between frames. The worst case is a run of NAK reads on one macro in
consecutive cycles, since a NAK word can leave the receive crossing in
consecutive core cycles. No write of that parity drains while the run lasts.
No queue depth would keep up with such a run, and the ingress counts no
drain for this reason. Three writes of the parity are then held, and the
first beat of the next frame of that parity waits until the run ends.
Ingress stalls between frames only. The queue never overflows, and
``a_queue_room`` checks this in every run.

Pool access
-----------

Four ports writing and replaying at line rate ask 4 x 2 / 1.44 = 5.56
accesses a cycle of eight single-port banks, a load of 69%. At six banks,
the lowest count accepted, the load would be 93%.

Read slots
~~~~~~~~~~

Reads are served in fixed slots. In cycle t, bank b serves a read of port
(t - b) mod 4 if that port has one waiting, and otherwise a held write,
round robin over ports. A write never takes a read slot. A port presents
at most one read a cycle and times it with ``pr_slot`` so that it reaches
the bank in its slot. All reads therefore have the same latency of five
cycles, and two returns of one port cannot meet on its AND-OR return bus.

A sequential replay moves to the next bank as its slot moves to the next
cycle and gets one read a cycle. With six banks it would lose two cycles
at each wrap and get 6 reads in 8 cycles. The first read after a rewind
waits at most 3 cycles for its slot. Reads issued before a rewind still
return in their slots and are discarded by the port.

Because frames lie in consecutive lines, the replay keeps this pace across
a frame boundary only if the first read of a frame goes out in the cycle
after the last read of the frame before. That read also needs the frame to
be fully committed or to lead by ``CATCH_LEAD`` (see Frames still
arriving). The replay registers this flag one cycle ahead for the next
frame and for the frame after it, so that a frame that follows a one-line
frame also has its flag in time. A read that misses its slot waits four
cycles for the next one.

Write entries and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank holds ``WRITE_ENTRIES`` = 2 write entries for each port, with
their line data, and the port holds one credit for each. A write spends a
credit, and the bank's ``pw_done`` pulse returns it. The entry count
follows from the worst wait of a write and from the credit loop.

A write at the head of its port's entries can wait for two kinds of
access:

* Reads. A port reads a bank only in its slot, at most one line a cycle,
  and a sequential replay reaches a given bank once in eight reads. The
  four ports therefore take at most 4 of any 8 cycles of a bank. A rewind
  can let one port read the same bank again four cycles later, which adds
  one read once.
* Writes of other ports. Arbitration is round robin, so at most one write
  of each of the other three ports goes first.

The write is therefore selected no later than the eighth cycle after it
arrives (4 reads, 3 writes, then its own). The worst write wait is 7 cycles
in the entry, or 8 when a rewind adds a read. The credit loop is then:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Partition output register to the top boundary register
     - 1
   * - Across the pool to the write entry
     - 1
   * - Worst wait in the entry
     - 7 (8 after a rewind)
   * - Select, macro write, done pulse registered in the bank
     - 1
   * - Done pulse across the pool to the port column register
     - 1
   * - Partition input register, credit free for the next write
     - 1
   * - Total
     - 12 (13)

At line rate a port writes a given bank every 8 x 1.44 = 11.52 cycles. One
entry would allow one write per 13 cycles, which is too slow. Two entries
allow two writes per 13 cycles, and keep up with line rate for any loop up
to 2 x 11.52 = 23 cycles. They also cover a burst of one line a cycle,
which writes each bank every 8 cycles and needs a loop of at most 16
cycles. The second write of a port to a bank arrives at least 8 cycles
after the first, which has then been selected. The round-robin bound above
therefore holds for it as well.

A bank writes each port's lines in the order they came and pulses
``pw_done`` once for each. The port advances its committed pointer only
over a contiguous run of done lines. A replay does not read past the
committed pointer, and the write pointer does not enter a line of a frame
that is unacknowledged or still being replayed.

Replay
------

NAK to first replayed beat
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first replayed beat must be at egress within 13 core cycles of the NAK
leaving the receive crossing. The pipeline takes 10 fixed cycles, and the
read waits up to 3 more for its slot, in cycle 2 before the partition
output register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - NAK word out of the receive crossing register, decode, descriptor
       address to its macro
   * - 1
     - Descriptor read data, start line and bank, replay request register
   * - 2
     - Slot wait of 0 to 3 cycles, partition output register, wire to the
       top boundary register
   * - 3
     - Across the pool to the bank's request register
   * - 4
     - Slot check, write arbitration and select, address to the macro
   * - 5
     - Macro read (218 ps typical, estimate), bank output register
   * - 6
     - Read return bus across the pool, port column register
   * - 7
     - Partition input register
   * - 8
     - Egress FIFO write and bypass to the egress register
   * - 9
     - Egress register, first replayed beat valid at ``egr_data``

If a frame is open at egress when the NAK arrives, its next beat carries
``egr_abort`` with ``egr_eof``, and the replay does not wait for the frame
to end. A timeout takes the same path with the oldest unacknowledged frame.

A descriptor write does not delay the NAK. The NAK's read takes its macro in
cycle 0, and a descriptor write that meets it on the same macro waits in
that macro's write queue (see Descriptor write queue). A read of an index
held there takes its data from the queue. The replay's reads of later
descriptors come after both.

Nor does a probe delay the NAK. A probe is started only at a frame
boundary and not while a rewind is pending, and it is a single beat. A
probe beat that is in the egress register when the NAK arrives leaves it on
the next edge, since ``egr_ready`` is high, long before cycle 9. Probes use
neither the descriptor macros nor the pool.

Frames still arriving
~~~~~~~~~~~~~~~~~~~~~

A replay can reach a frame that is still arriving. Because its descriptor
is not yet written, the replay takes its line count and last-beat byte
count from the live ingress state. The frame is started at egress only when the
committed lines lead the replay by ``CATCH_LEAD`` = 23 lines or all of its
lines are committed. Counting the last ingress beat instead is not enough,
because that beat's line can still wait in a bank. A NAK that names the
frame still arriving takes its start line from the ingress state in the
same way.

The lead covers the span between a line's expected and latest arrival at
egress. A line of the caught frame can be committed up to 8 cycles later
than the line before it would suggest (7 cycles in the entry and one more
after a rewind). Its read can then wait up to 3 cycles for its slot, which
makes a span of 11 cycles. During a replay the ingress rate limit lets 25
beats in at one a cycle and then holds the frame for 11 cycles. The next
line can therefore arrive another 11 cycles late, and one more cycle covers
the beat that follows the last one taken. The MAC can take a burst of up
to 25 beats at one beat a cycle and can use a line in each of these
8 + 3 + 11 + 1 = 23 cycles, which sets ``CATCH_LEAD`` to 23 lines. A lead
of 12, which left out the hold of the rate limit, underran in
``two_port_replay`` with seed 1, where a frame started with 13 committed
lines just as ingress began its 11-cycle hold. Beyond such a span egress
and ingress both move at line rate, and the lead does not shrink. The
protocol model first showed that a lead sized for the write wait alone
underruns once the read slot is counted (see Protocol models).

Note that the no-underrun rule holds only for a MAC that takes egress beats
no faster than its line rate (at most 25 beats in any 36 cycles, the same
limit as ingress), because a cut-through frame cannot leave faster than it
arrives.

Window and timeout
------------------

The window and timeout formulas are given in Interface. The window holds
the lines in flight over one round trip plus two frames of MTU size. One
MTU is for the frame being admitted, which needs ``mtu_lines`` of room at
its first beat. The other is for the last frame sent, which the far end
acknowledges only when it has all of it.

.. list-table::
   :header-rows: 1

   * - Link
     - rtt (cycles)
     - Lines in flight
     - ``mtu_lines``
     - Window
     - Region for full rate
   * - 300 ns, 9600-byte MTU
     - 338
     - 234
     - 300
     - 834
     - 840 lines
   * - 1.3 us, 9600-byte MTU
     - 1463
     - 1015
     - 300
     - 1615
     - 1616 lines

For the 300 ns link, rtt is 300 ns x 1.125 GHz = 337.5, measured as 338
cycles. The lines in flight are (338 x 711) >> 10 = 234, and ``mtu_lines``
is 9600 / 32 = 300, which gives a window of 234 + 2 x 300 = 834 lines. A
frame of MTU size is admitted whenever the unacknowledged lines are at most
834 - 300 = 534, which is one round trip and one frame.

For the 1.3 us link, rtt is 1300 x 1.125 = 1462.5, measured as 1463 cycles,
and the lines in flight are (1463 x 711) >> 10 = 1015. The window needs 1015
+ 600 = 1615 lines, and the region must therefore hold at least 1616 lines,
more than the 1024 lines of half the pool. The other three ports then share
the remaining 432 lines, which suits short links with a smaller MTU. A
1024-line region caps the window at 1024 lines, which leaves 1024 - 600 =
424 lines for a round trip that needs 1015, and the port runs at roughly 42%
of line rate.

Setting ``CTRL.enable`` is refused when the region is empty, when its base
or size is not a multiple of 8 lines, when it runs past line 2047, or when
it holds fewer than ``2 * mtu_lines`` lines. The last rule keeps the window
at two MTUs or more. A frame of MTU size is then always admitted on an idle
link, and ingress cannot hang. A region smaller than the round trip needs
costs rate, not function.

For the 300 ns link with the reset value of ``TIMEOUT_EXTRA`` (512), the
timeout is 2 x 338 + 512 = 1,188 cycles (1.06 us).

Link start
----------

The sequence numbers of the two ends must agree before any frame is sent.
A port runs link start each time it is enabled. Because a core reset
clears ``CTRL.enable``, link start also follows a core reset once you
enable the port again. During link start ingress is held off, ACKs and
NAKs are discarded, and a link-start probe goes out every
``PROBE_INTERVAL`` cycles. The echo of the last link-start probe sets the
next sequence number, the oldest unacknowledged one and the first
round-trip sample, and the link is up. Because the receive link keeps
order, an ACK that the far end sent before it saw the probe arrives ahead
of the echo and is discarded.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty setup / hold
     - Insertion cap
   * - ``core_clk``
     - Pin ``core_clk``, north edge centre
     - 888.889 ps
     - 27 / 8 ps
     - 595 ps
   * - ``cfg_clk``
     - ``core_clk`` divided by two in ``rrb_clock_root``
     - 1777.778 ps
     - 53 / 8 ps
     - 710 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - Pins ``rx_clk0`` to ``rx_clk3`` (partition pin ``rx_clk``)
     - 1066.560 ps (937.5 MHz + 100 ppm)
     - 27 / 8 ps
     - 350 ps
   * - ``scan_clk``
     - Pin ``scan_clk``, shift mode only
     - 10 ns
     - 27 / 8 ps
     -

Setup is met at SS, 0.63 V, 100 C, and hold at SS and FF.

core_clk trunk
~~~~~~~~~~~~~~

``core_clk`` runs on a planned trunk from the north-centre pin down the gap
between the second and third bank pairs to the band, then on a two-level
H-tree to the four column centres. Each tap feeds its bank pair's gate
above and its partition's clock pin below over equal lengths. The trunk
buffers are placed by script, not by the tree builder. There are eight
regional gates, one in each partition's ``rrb_port_clock`` and one in each
bank pair's channel. Their outputs must arrive within 40 ps of each other,
and the core_clk registers of both levels within 100 ps.

A bank pair's gate is on while a request is arriving, while any write entry
is held, or while any later stage (macro access, output register, done
pulse) is valid. A partition's gate is on while ``ing_valid``, an rx word, a
register request, a probe request, a pool write or read in flight, a frame
inside ingress, an unacknowledged frame, a replay or a change of port state
needs it, and for 15 edges after the last of these, which covers the
round-trip filter, window and admission registers. It is off on a port that
is up and idle. Because the enable is registered, the gate passes the edge
after the one on which a request arrives. The registers that must take a
request on that first edge run on the ungated clock: the ingress input
register and ``ing_ready``, the register bus input register, the probe timer
and probe interval, and the rx status. Synthesis adds ICGs for register
groups beside these gates, also for the pool's column registers, which load
only while a request, read return or write done pulse passes.

In the layout the trunk is built by ``flow/clock_trunk.tcl`` before the
tree builder runs. The core clock mux sits at the pin. A root buffer below
it drives down the centre gap to a buffer on the band's centre line, which
drives one buffer for each half, and each of those drives two taps. A
partition's clock pin lies at the west end of its north edge, and each tap
stands halfway between that pin and its pair gate at the foot of the
channel. Both branches are then 60.8 um long, and the taps share one line
in the band. The trunk buffers are BUFx24 (SLVT) and its nets are routed at
double width and spacing. Each tap also drives a buffer beside it for the
top-level registers nearest to it (the column registers, the clock root and
``rrb_csr``), and the west tap feeds the cfg_clk gate. The regional gates
and the cfg_clk gate are ICGx5 cells. All clock gates, the synthesis gates
included, are moved to their SLVT cells before the tree is built, so that
gated and ungated branches, which otherwise differ only in their gates,
scale alike between SS and FF.

Inside a partition the regional gate stands at the clock pin and takes its
clock straight from it. The registers on the ungated clock hang on a buffer
beside it, behind a chain of BUFx2 (SLVT) cells spaced 2 um apart along the
top row, which brings their mean arrival to that of the gated registers.
The trees below the gates use BUFx12f (SLVT) buffers with leaves of at most
16 registers within 35 um. The tree builder builds only the
trees below the trunk, and it does not balance a synthesis gate's registers
against the other registers of its region. Each group of registers (those
of one synthesis gate, or those that hang straight on a region's net) is
therefore delayed at its root, in front of its gate or buffer, to the tree
target given below.

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

The budget holds at SS with the 5% late derate, and the figures are late
arrivals from the clock pin. They come from run C1 on the clock-tree
databases of both levels with placement parasitics (clock wires at the M5
resistance), measured flat by ``make clock-arrivals``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
     - Run C1
   * - Pin and clock mux
     - 25 ps
     - 24.0 ps
   * - Trunk from the mux to each of the eight gate inputs
     - 220 ps
     - 212.4 to 218.9 ps
   * - Regional gate, input to output
     - 70 ps
     - 44.4 to 67.3 ps
   * - Tree below a gate, latest register (one target for every region)
     - 270 ps
     - 222 to 276 ps (partitions), up to 308 ps (bank pairs)
   * - core_clk insertion
     - 585 ps
     - 590.1 ps at the registers
   * - Margin to the 595 ps cap
     - 10 ps
     - 4.9 ps

The tree target is set by the partition's tree, the largest region, at
260 ps from the gate output to the mean register and 276 ps to the latest
one. The bank pairs' latest registers are 38 ps over the tree budget and
32 ps past the partition's latest register,
which leaves the registers 4.9 ps under the cap. The clock pins of the
eight bank macros hang on tree leaves up to 100 um away and arrive at 386
to 651 ps, outside the budget. The bank pairs, the top-level registers and
the cfg_clk tree are delayed to the same mean (``tree_target`` in the top's
settings), which places each region within the partition's spread. The
gate outputs then arrive within 28 ps of each other.

cfg_clk takes the same path to the west tap and through the cfg_clk gate.
Its registers arrive with the core_clk registers (544.6 to 552.3 ps), about
160 ps under its 710 ps cap. A receive clock runs from its pin on the south
edge to the partition's rx_clk pin and on through the tree of the partition
(pin to register 130 to 165 ps in the partition), and arrives at 244 to
293 ps against its 350 ps cap.

Each enable is computed a cycle ahead and registered in a flop clocked from
an ungated leaf, while its gate sits near the root. The path loses the
difference between the flop's clock and the gate's clock, and it therefore
has no logic after the enable flop. The table gives the setup slack of the
enables at SS on the partition's clock-tree database. The enables of the
bank pair gates have not yet been measured on the new trunk.

.. list-table::
   :header-rows: 1

   * - Gate
     - Gate clock
     - Enable flop clock
     - Slack
   * - Partition regional gate (``u_clock/u_gate``)
     - 5.4 ps from the partition pin
     - about 320 ps
     - 268.5 ps

Two synthesis gates on the partition's ungated clock took their enables
from ports (``ing_valid`` into the ingress gate, the register bus into the
CSR gate). The ingress gate missed by 80.4 ps even when delayed to the
gated registers' mean, because ``ing_valid`` arrives 550 ps after the mean
register clock and the gate needs 60 ps of setup. Synthesis therefore
leaves the registers that load straight from ``ing_valid`` ungated, with
an enable mux in front of each (263 registers). The CSR gate is delayed to
the gated registers' mean, and the ungated branch as a whole is delayed to
the same mean, since its registers take the ingress and register bus pins.

Two paths take ``ing_valid`` into a register in the cycle that it arrives:
the ready register ``ing_ready`` and the clock unit's settle counter and
enable flop. Logic mapping times every module input as arriving at once,
so it placed ``ing_valid`` at the front of deep cones, behind the shared
``pin_accept`` gate and three OA211 gates on the way to ``ing_ready``
(-6.2 ps at SS, run P26) and behind three levels of the eleven-term busy OR
on the way to the settle counter (-42.8 ps after the tree, run P27). The
RTL therefore keeps ``ing_valid`` at the last gates of both. The next state
of ``ing_ready`` is the kept module ``rrb_port_ready``, and ``ing_valid``
enters ``rrb_port_clock`` as a separate wake input rather than as a term
of ``busy``. The floorplan also keeps ``ing_ready`` in a small region below
its pins.

cfg_clk and receive clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_clk`` is a generated clock at the output of the gate after the
divider. The ``cfg_sync`` input, launched on ``core_clk`` by the chip's
clock controller, sets the divider's phase, so the AXI4-Lite ports of all
groups share the phase of the chip's configuration bus. ``rrb_csr`` runs on
core_clk. The AXI4-Lite slave hands each access to it on the core edge that
is aligned with cfg_clk, using the divider's phase, and takes the answer on
the next aligned edge. The ``csr_`` bus is therefore an ordinary core_clk
interface, and no partition sees a divided clock.

The receive clocks are asynchronous to all others. A receive word crosses
to core_clk only through ``rrb_cdc_fifo``, with Gray-coded pointers and a
``set_max_delay`` of at most one core_clk period on the pointer paths. At
937.6 MHz the receive side fills the FIFO more slowly than core_clk drains
it, and the crossing empties whenever the core side is running.

Resets
------

Each clock domain has a separate reset. The pin view of each is given in
Interface.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized in
     - Effect of this reset alone
   * - ``core_rst_n``
     - ``rrb_clock_root``, then sent to the partitions as a registered
       synchronous reset
     - Clears the ports, the pool logic and the register file. Pending
       AXI accesses end with SLVERR. Pool contents are kept but no port
       reads them before writing them again.
   * - ``cfg_rst_n``
     - ``rrb_clock_root``
     - Clears the AXI4-Lite slave. An access already handed to the core is
       cancelled and its late answer discarded. The ports keep running.
   * - ``rx_rst_nN``
     - ``rrb_port_clock`` of port N
     - Clears the receive side of port N and its half of the crossing. The
       core side empties the crossing and keeps running.

An ``rrb_cdc_fifo`` is reset from either side through a request and
acknowledge handshake, and both pointers return to zero before either side
runs again. The side in reset raises its request and freezes its pointer.
The other side stops, clears its own pointer and acknowledges, and only then
is the first pointer cleared. The acknowledge falls once the request has
fallen and the cleared pointer is seen at zero. A pointer is therefore never
cleared while the other side compares it, and no order in which the
synchronizers resolve within their one-period bound can make a reset look
like a word or a free slot.

While the logic behind a port is in reset, that port accepts nothing. Each
ready register therefore takes the reset one edge before the logic behind
it. A partition registers its core reset once more for its logic, and its
``ing_ready`` register is cleared from the pin. The register file takes the
core reset one edge after the pool, because the last ``cfg_clk`` edge
before it can lie one or two core edges earlier. The AXI4-Lite handshakes
take the core reset two core edges ahead of the register file and the cfg
reset one ``cfg_clk`` edge ahead of the slave. Each ready register is
released only once every reset that clears it has been released.

``RX_DROPPED`` crosses as a Gray count. The receive side clears it from the
fourth cycle of its reset and holds its reset flag for three cycles after
the last clear, and the core side shows 0 while it sees the flag. Three
receive cycles exceed one core period plus a metastable edge, so the clear
is never shown.

Each regional and synthesis clock gate is forced on while its domain's
reset is asserted (the enable flops reset to 1). The reset lasts the depth
of the reset pipeline plus two edges. The synchronous reset then reaches
all registers, including those behind a gate that was closed at power-up.

Modes
-----

There are two modes, ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, and ``scan_clk`` reaches all registers through the muxes
in ``rrb_clock_root``. The partition then sees ``scan_clk`` on its
``core_clk`` and ``rx_clk`` pins, and the partition's constraints name that
clock ``scan_clk``. ``test_mode`` also bypasses the reset synchronizers. The
top has 4 scan chains and each partition 4, 20 in all.

Floorplan
---------

The die is about 490 x 245 um, twice as wide as tall. It is divided into
four columns, one per port. Each column has its partition at the south
edge, the port's bank pair at the north edge and the band of crossbar
buses between them. The ingress pins, the bank pair and the egress pins
of a port therefore line up.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Partition
     - 110 x 90 um
     - 4,450 um² of cells and 702 um² of macros at 52%
   * - Die width
     - 490 um
     - 4 x 110 + 3 x 12 um channels + 2 x 7 um margins
   * - Bank pair
     - 98.5 x 84 um
     - 2 x 33.25 um macros + 32 um channel
   * - Band
     - 60 um
     - Tracks for about 2,100 signals
   * - Die height
     - 245 um
     - 90 + 60 + 84 um, and 11 um of margins

The sizes rest on the macro outlines and on cell counts before synthesis
(estimate).

The first synthesis moved them. A partition synthesizes to 34,491 cells.
With each flop counted at its scan twin's area, cells and macros come to
about 6,350 um2. Its core at 52% is then 122.3 x 99.9 um and its outline
124.4 x 102.1 um. A bank pair's channel logic is about 2,136 um2, which at
half density beside the 84 um macros needs 2,136 / 0.5 / 84 = 50.9 um. With
2 um of halo on each side this gives 55.3 um on the 0.864 um placement grid.
A pair is then 2 x 33.25 + 55.3 = 121.8 um wide, within a partition column.
With channels of 10.4 um between partitions the die is 553.0 x 256.0 um, a
ratio of 2.16. These are the outlines that the flow builds.

The partition's floorplan counts the netlist that placement starts from.
Logic mapping inserts buffers without placement (2,995 of them, 233 um²,
on the line-rate RTL), and placement's repair buffers those nets again on
their placed lengths. The floorplan therefore removes them first and keeps
only the 304 that drive a pin. On the current RTL the cells then come to
5,621 um² with scan twins, and the outline at 52% is 124.4 x 102.1 um,
12,698 um² (run P32).

The margins beside the partitions and the channels between them hold only
taps and a few port buffers, so the top keeps them at 5.184 um and 6.912
um and gives the rest of the die goal to the band. Around P32's partitions
the die is 528.768 x 267.3 um (141,340 um², a ratio of 1.98) with a band
71.2 um tall (run T32). The detailed router cleared that band (run T33)
and one of 73.4 um (run T30) with the M5 straps every 4.32 um, and did
not clear one of 61.7 um with the straps every 2.16 um (run T29).

Partitions
~~~~~~~~~~

A partition holds about 24,000 instances. Taking about 4,800 scan flops at
0.36 um² and 19,200 other cells at about 0.14 um² gives 4,450 um² of cells.
The two descriptor macros add 2 x 8.36 x 42 = 702 um². At 52% starting
utilization the core needs (4,450 + 702) / 0.52 = 9,900 um², which is
110 x 90 um. The four partitions stand in a row along the south edge with
channels of at most 12 um between them, and route on M1 to M6 with their
supply pins on M6.

Inside a partition the data flows from north to south. Pool, register and
ingress pins are on its north edge, and egress and receive pins on its
south edge. The north edge carries about 890 pins (265 ingress, 276 pool
write, 271 pool read, 75 register bus and a few control), against about
1,140 sites at every other M5 track of its 110 um. The two descriptor
macros sit in the middle with their pin edges facing the control logic.
The receive domain stays in the south-west corner near its pins.

Bank pairs
~~~~~~~~~~

Each pair sits in its column along the north edge, its two macros mirrored
(FN and N) so that their pin edges face a channel between them. The
channel holds the write entries with their data, the two write muxes, the
arbiters, the output registers, the hold buffers on the macro inputs and
the pair's clock gate, about 1,380 um² of cells. A 32 um channel gives
32 x 84 = 2,688 um², about half density. A pair is then
2 x 33.25 + 32 = 98.5 um wide, and the four take 394 um.

Band
~~~~

The band carries the four 256-bit write broadcasts and the four 256-bit
read returns as AND-OR chains along its length, with the port column
registers. Port p's return is gathered eastward through the pairs west of
column p and westward through those east of it, and the two partial sums
meet in pair p. A return therefore crosses each column boundary once.
The port's column registers (``u_pool_bus/u_column0`` to ``u_column3``)
take the total from the pair above them.

The return stage of every fourth bit (bits 0, 4, 8 and so on) is placed in
the band, and that of the other bits in the pair's channel beside the read
data registers, level with the registers that feed it. Those bits pass
from channel to channel over the banks on M6. A column boundary therefore
carries 256 return bits in the band and 768 over the macro row. The write
broadcasts stay in the band, where the write entries are.

The buses alone are 4 x 268 + 4 x 257 = 2,100 wires (data, line and
valid), and each crosses the die's centre line. Horizontal tracks come
from M2, M4 and M6 in the band and from M6 over the macro row, since the
macros block M1 to M3 and their pins and grid use M4.

.. list-table::
   :header-rows: 1

   * - Layer and place
     - Pitch
     - Tracks
     - Usable share
     - Usable tracks
   * - M2 in the band
     - 36 nm
     - 1,667
     - 1/2 (rails, pin access)
     - 833
   * - M4 in the band
     - 48 nm
     - 1,250
     - 4/5 (pin access)
     - 1,000
   * - M6 in the band
     - 64 nm
     - 938
     - 3/4 (straps)
     - 703
   * - M6 over the macro row
     - 64 nm
     - 1,312
     - 3/4 (straps)
     - 984
   * - Total
     -
     -
     -
     - about 3,500

About 2,100 signals against about 3,500 tracks is a 60% load (estimate),
which global route at the top must confirm early. Ingress buses run north to
south over the macros on M5 and M7. The AXI4-Lite slave, the register file
and the cfg_clk tree sit at the west end of the band.

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps in the partitions and M5 to
M9 at the top, with a grid over each SRAM. At the top the M5 strap pairs
stand 4.32 um apart and the M6 pairs 8.64 um, half as dense as in a
partition, because each M5 pair drops a via stack through M3 and M4 onto
every rail it crosses and M6 is the only horizontal layer over the macro
row. The static IR drop limit of 2%
per rail is split between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - IR share
     - Fed from
   * - ``rrb_port``
     - 0.4%
     - Its M6 supply pins
   * - ``bitonto_rrb``
     - 1.6%
     - Bump sources of 16 um per rail every 50 um, and every 25 um over
       the macro row

The macros count 8 mW per ``fakeram7_256x256`` and 2 mW per
``fakeram7_256x32``. A bank pair draws 16 mW from its macros on 98.5 x 84
um, about 1.9 W/mm² before its channel's cells (estimate), which is why the
sources over the macro row are twice as dense. The top's IR check loads its
grid with each partition's full-load power, taken from the partition's power
run on the workload, as well as the pool macros. The floorplan grid check
uses the same loads.

With the ports up and idle, only the trunk, the receive path, the probe
timer and the register logic toggle. Standard-cell power then stays under
18% of full load. SLVT cells are at most 25% of instances.

Port budgets
------------

The top's budgets come from the requirements. Inputs are driven by
``BUFx2_ASAP7_75t_R``, outputs load 10 fF, and clock pins are driven by
``BUFx8_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Top pins
     - Edge
     - Budget each way
   * - Ingress
     - ``ingN_*``
     - North, above the column
     - 400 ps
   * - Egress, including ``egrN_ready``
     - ``egrN_*``
     - South, below the column
     - 440 ps
   * - Receive
     - ``rxN_*``
     - South, beside egress
     - 430 ps on ``rx_clkN``
   * - Configuration
     - ``axi_*``
     - West
     - 880 ps on cfg_clk
   * - Divider phase
     - ``cfg_sync``
     - North centre
     - 400 ps
   * - Test
     - ``scan_in``, ``scan_out``
     - West
     - 5 ns on scan_clk

A partition's constraints take the top's external delay of each pin and add
the top wiring between the die pin and the partition pin. The time left
inside the partition is then the top's budget less that wiring. Ingress
crosses the pool, about 155 um of wire of which 92 um lie over a macro where
no repeater can sit, and costs about 130 ps at SS (estimate). With 20 ps for
the partition pin's load and slew, ``ing_*`` gets an external delay of 400 +
130 + 20 = 550 ps each way. Egress and receive pins lie a few microns from
the die edge, so ``egr_*`` gets about 440 + 20 = 460 ps and ``rx_valid`` and
``rx_data`` about 430 + 20 = 450 ps. The pool and register pins run from a
partition register to a top register, and their budgets follow from the
top's floorplan. Flat timing across both levels checks all of these budgets
at SS and FF.

Minimum delays
~~~~~~~~~~~~~~

Hold at a partition's inputs is checked against a minimum external delay,
which is the earliest the top can change the pin after the mean clock
arrival. Each minimum is the shortest delay that the top has on that path
at FF with the early derate, less 16 ps as an allowance for the offset
between the two levels' mean arrivals. The clock budget delays every
region to the same mean, and flat timing shows the offset that remains.

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Launched by
     - Shortest top delay at FF
     - Minimum input delay
   * - ``ing_*``
     - The die pin, with its own minimum of 0
     - 46.3 ps of port buffer and wire across the pool (run T4)
     - 30 ps
   * - ``pw_done``, ``pr_*``, ``csr_*``, ``port_enable``, ``core_rst_n``
     - A top register in the band or in the register file
     - 25.6 ps of clock-to-output (SDFHx1, LVT, smallest load)
     - 10 ps
   * - ``egr_ready``, ``rx_valid``, ``rx_data``
     - The die pin, a few microns away
     - Not measured
     - 0 ps

Outputs keep a minimum of 0, which means that each partition output holds
its value until the mean arrival. With a minimum of 0 at all inputs, hold
repair put six buffers on each ingress input under the north pins (run P11),
which took 140 ps of their setup at SS and filled the rows that the pins'
routes need. Flat timing at FF is the check that the top meets these
minimums.

Size
----

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - ``rrb_port``
     - 24,000 instances, 2 ``fakeram7_256x32``
   * - ``bitonto_rrb`` without partitions
     - 17,000 instances, 8 ``fakeram7_256x256``
   * - Unique
     - 41,000 instances
   * - Placed
     - 4 x 24,000 + 17,000 = 113,000 instances, 16 macros

``NUM_BANKS`` is 8, within the accepted range of 6 to 8. The bank count
moves the size most, and 8 lets a port take half the pool. The counts from
synthesis are recorded in the README.

Verification
------------

The replay rules are model-checked in Murphi before the retry RTL is
written, with two models. One covers the messages between sender and
receiver over a link that drops and corrupts words. The other covers the
port pipeline cycle by cycle, with its read slots, write entries, committed
pointer and caught frames. ``make model`` runs them. Their findings, what
they leave out and the choices made while writing them are given in
Protocol models.

A SystemVerilog reference model follows this specification. The
self-checking testbench drives the top, with the partitions in place, and
compares every egress beat with the reference model. Each run ends with
``BENCH PASS`` or ``BENCH FAIL``, and each NAK is checked against the
13-cycle bound.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - All four ports write and replay at once at line rate. Prints
       ``FIGURE line_rate_permille`` and ``FIGURE nak_replay_cycles``, and
       gives the activity for power.
   * - ``nak_storm``
     - All four ports rewind at once to frames that start in one bank
       while writes are held there, then a second NAK during a replay
   * - ``catch_up``
     - A replay reaches a frame arriving at line rate while the other
       ports replay, with a no-underrun assertion
   * - ``short_frame``
     - One short frame ending in one bank pair, then idle, then a NAK of
       that frame, then frames of eight and one lines at line rate in live
       mode
   * - ``csr_access``
     - Back-to-back AXI4-Lite reads and writes in every port, clear-on-read
       counters, each response case
   * - ``two_port_replay``
     - Two ports replay sequentially under the return-bus assertion
   * - ``reset_core``
     - Core reset in mid-traffic and during an access, then an access in
       the first cycle after
   * - ``reset_cfg``
     - cfg reset during an access, then an access in the first cycle after
   * - ``reset_rx``
     - Receive reset of one port in mid-traffic, then a replay timeout
   * - ``link_start``
     - Sequence alignment after enable and after a core reset
   * - ``long_link``
     - 1.3 us round trip with a 9600-byte MTU, window and enable refusal
   * - ``lossy_link``
     - Dropped and corrupted receive words, late and out-of-window ACKs,
       a timeout racing an ACK

``line_rate_permille`` is the lowest ratio, over ports and directions, of
lines moved to lines offered at line rate while all four ports write and
replay, and must be at least 1000. ``nak_replay_cycles`` is the worst NAK to
first replayed beat count and must be at most 13.

The project's scripts cover what sign-off does not measure:

* the arrivals at the regional gates, with skew and insertion per domain,
* flat timing across both levels,
* the idle to full-load power ratio,
* the SLVT share,
* utilization and the floorplan rules,
* the static IR drop on the top's floorplan grid,
* a scan shift through every chain,
* a four-state reset simulation in Icarus in which no control output is
  unknown after reset.
