Interface
=========

Bitonto-RRB has four ports. Each port takes frames from the switch core on
its ingress stream, numbers them, sends every beat to its MAC on the egress
stream and keeps a copy of each line in the pool until the far end
acknowledges the frame. The far end answers over the receive stream. You
configure the block over AXI4-Lite. This page describes what can be seen
at the pins of ``bitonto_rrb`` and of the port partition ``rrb_port``.

Signals are active high unless the name ends in ``_n``. Each pin of the
top is sampled or driven on the rising edge of the clock named in its table.
``N`` stands for the port number 0 to 3.

Top-level pins
--------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, asserted low, released synchronously inside the block
   * - ``cfg_sync``
     - in
     - 1
     - core_clk
     - High for one core cycle to set the phase of the divided clock
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Reset of the AXI4-Lite slave alone
   * - ``ingN_valid``, ``ingN_ready``
     - in, out
     - 1, 1
     - core_clk
     - Ingress handshake
   * - ``ingN_data``
     - in
     - 256
     - core_clk
     - Ingress beat, byte 0 in bits 7:0
   * - ``ingN_sof``, ``ingN_eof``
     - in
     - 1, 1
     - core_clk
     - First and last beat of a frame
   * - ``ingN_bytes``
     - in
     - 5
     - core_clk
     - Valid bytes in the last beat, 0 meaning 32
   * - ``egrN_valid``, ``egrN_ready``
     - out, in
     - 1, 1
     - core_clk
     - Egress handshake
   * - ``egrN_data``, ``egrN_sof``, ``egrN_eof``, ``egrN_bytes``
     - out
     - 256, 1, 1, 5
     - core_clk
     - As on ingress
   * - ``egrN_seq``
     - out
     - 12
     - core_clk
     - Sequence number of the frame, on every beat of it
   * - ``egrN_abort``
     - out
     - 1
     - core_clk
     - Set with ``egrN_eof`` when the frame is cut short and must be
       discarded
   * - ``egrN_probe``, ``egrN_probe_ts``
     - out
     - 1, 16
     - core_clk
     - Probe beat and its timestamp
   * - ``rx_clkN``
     - in
     - 1
     -
     - Receive clock of port N, 937.5 MHz ±100 ppm
   * - ``rx_rst_nN``
     - in
     - 1
     - async
     - Receive reset of port N
   * - ``rxN_valid``, ``rxN_data``
     - in
     - 1, 64
     - rx_clkN
     - Receive word
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - cfg_clk
     - Write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - cfg_clk
     - Write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - cfg_clk
     - Write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - cfg_clk
     - Read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - cfg_clk
     - Read data
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` for every register and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan_clk
     - Scan chains: bits 3:0 belong to the top, bits 4N+7:4N+4 to port N

``cfg_clk`` is not a pin. It is ``core_clk`` divided by two inside the
block. Its rising edge follows the core edge that samples ``cfg_sync``
high, then every second core edge. The divider has no reset, so that a core
reset alone does not move the phase, and its phase is undefined until
``cfg_sync`` has been high once after power-up. Drive the AXI4-Lite pins
from a clock in that phase.

Frame streams
-------------

A beat moves when ``valid`` and ``ready`` are both high on a rising edge.
Every beat carries one line of 32 bytes. A frame is one or more beats, from
a beat with ``sof`` to a beat with ``eof`` (both on a one-beat frame). All
beats but the last carry 32 bytes. On the last beat ``bytes`` gives the
valid bytes, with 0 meaning 32. The unused bytes are don't care on ingress
and are delivered as they were received. A frame is at most ``MTU`` bytes.

The ingress source must keep ``valid`` high once it has presented a beat
until the beat moves, and must keep the beat unchanged meanwhile. Inside an
admitted frame it must present the next beat no later than the cycle after
the previous one moved, which any source at line rate or faster can do.

Ingress
~~~~~~~

``ingN_ready`` is low while port N is disabled, in reset or in link start.
A frame is admitted on its first beat only while

* the port is enabled and the link is up,
* a descriptor is free (at most 512 frames are unacknowledged),
* the lines held in the pool plus ``mtu_lines`` do not exceed the window.

A line is held from its write until its frame is acknowledged and any
replay has passed it.

Ready therefore stays low on a first beat until all three hold. Inside an
admitted frame ready falls only for egress back pressure, for write credits
toward the pool and for the rate limit below.

In live mode (below) ingress moves at the pace of the egress, since each
beat is forwarded as it moves. During a replay the port accepts at most 25
beats in any 36 consecutive core cycles, which is its line rate of 781.25 M
lines/s (200 Gb/s). Beats offered faster wait.

Each admitted frame gets the next sequence number, counting modulo 4096
from the value set by link start.

Egress
~~~~~~

The egress stream carries three kinds of beat:

* frame beats, forwarded from ingress (cut-through) or read back from the
  pool (replay), with ``egrN_seq`` equal to the frame's sequence number on
  every beat,
* probe beats, with ``egrN_probe`` high, ``sof`` and ``eof`` low,
  ``egrN_probe_ts`` set to the probe timer and ``egrN_data`` zero except
  bit 0, which is set in a link-start probe,
* nothing, with ``egrN_valid`` low.

The MAC must take beats at no more than the line rate, with ``egrN_ready``
high in at most 25 of any 36 consecutive cycles. Because cut-through beats
arrive at that rate, a faster sink would see gaps inside frames.

Probe beats are sent only between frames. Once a frame's first beat has
moved, ``egrN_valid`` stays high in every cycle up to and including the
cycle in which its last beat moves. The block does not underrun inside a
frame. A replayed beat equals the beat that was written, byte for byte,
with the same ``bytes`` and ``seq``.

A beat presented with ``egrN_valid`` high stays unchanged until it moves,
unless a NAK, a replay timeout or a stop after a disable aborts its frame
(below, and Registers).

When a NAK or a replay timeout arrives while a frame is open at egress,
that frame is closed at once. The next beat to move has ``eof`` and
``abort`` high, and its data and ``bytes`` are don't care. If the frame's
first beat is presented but has not moved yet, that beat is turned into an
aborted one-beat frame, with ``sof``, ``eof`` and ``abort`` high. The
aborted frame is sent again, whole, by the replay, unless the NAK or an
earlier ACK acknowledges it. A NAK that names a frame after the open one
acknowledges the open frame, and the block does not send it again.

Modes of the egress
~~~~~~~~~~~~~~~~~~~

In live mode each ingress beat is forwarded to egress as it moves, and
written into the pool. In replay mode egress carries frames read back from
the pool, in sequence order, starting with the frame named by the NAK or
the oldest unacknowledged frame on a timeout. Ingress keeps admitting new
frames into the pool during a replay. The replay ends once it has issued
the read of the last line of the newest admitted frame and no ingress frame
is open. Up to 18 of its lines may not have left egress yet (16 in the
replay buffer or in flight from the pool, one in the skid register and one
in the egress register). ``STATUS`` bit 2 clears when
the replay ends. The next admitted frame is forwarded live and reaches the
pins behind those lines.

While an ingress frame is open, the replay waits for its last beat, and a
frame whose first beat moves at the ingress pins within two cycles of that
last beat joins the replay. A NAK naming the next sequence number starts a
replay with nothing to send. A frame whose first beat moves at the ingress
pins by the third core edge after the C3 of that NAK joins this replay and
is read back from the pool.

A replay can reach a frame that is still arriving. That frame starts at
egress only when its committed lines lead the replay by ``CATCH_LEAD`` (23)
lines or all of its lines are committed, so that the frame does not
underrun at egress.

Receive words
-------------

A receive word moves on each rising edge of ``rx_clkN`` with
``rxN_valid`` high. Bits 63:60 give its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields
     - Action
   * - 1
     - ACK
     - 11:0 sequence number S
     - Frames up to and including S are acknowledged
   * - 2
     - NAK
     - 11:0 sequence number S
     - Frames before S are acknowledged, and S and all later frames are
       sent again
   * - 3
     - ECHO
     - 15:0 timestamp, 16 start flag, 43:32 expected sequence number
     - Round-trip sample. With the start flag it also ends link start
   * - other
     -
     -
     - Discarded and counted in ``RX_ERRORS``

Bits outside these fields are ignored.

An ACK or NAK counts only if S lies in the window of sent frames: S from
the oldest unacknowledged frame to the newest admitted frame for an ACK,
and to one past it for a NAK. Any other ACK or NAK is discarded and counted
in ``RX_ERRORS``. This includes a repeated ACK of the last acknowledged
frame. ACKs and NAKs are discarded during link start and while
the port is disabled, without counting.

Round trip, window and timeout
------------------------------

The probe timer counts core cycles modulo 65536. It is cleared by the core
reset and runs while the port is enabled. Because it may stop while the
port is disabled, only the difference between two timestamps sent while
the port stays enabled is defined. That difference equals the core cycles
between them. A
probe is sent every ``PROBE_INTERVAL`` core cycles, at the next frame
boundary, during a replay too (but never ahead of the first replayed beat
after a rewind). A probe that the port took by the cycle in which the NAK
leaves the receive crossing (C3, below) is the one exception. It leaves at
once, or, when a beat was waiting at the pins in that cycle, right after
that beat moves. The frame boundary is that of the beats entering the
egress register, so a frame whose first beat is already in the egress or
skid register when the probe falls due is sent whole ahead of it. Probes
fall due on a fixed cadence from link start. A probe that waits at the
pins does not move the later due times, and a due time that passes before
the previous probe has entered the egress register adds no probe. A
disabled port sends no probes. An echo whose
timestamp is T gives the sample ``(timer - T) mod 65536`` cycles, read on
the cycle the echo leaves the receive crossing. The filtered round trip
``rtt`` takes the first sample after link start as it is. After that, a
larger sample replaces it at once and a smaller one moves it down by an
eighth of the difference, rounded toward the old value. Each sample is
filtered from the ``rtt`` that the echo before it left, also when two echoes
leave the crossing in consecutive cycles. Counted in core edges after the
echo's C3, the new ``rtt`` is in ``RTT`` after 2 edges (after 1 for the echo
that ends link start), ``timeout`` follows after 3, ``WINDOW`` after 6, and
admission acts on the new window after 9, when ``ingN_ready`` can first
rise.

* ``mtu_lines = ceil(MTU / 32)``
* ``window = min(REGION_SIZE, ((rtt * 711) >> 10) + 2 * mtu_lines)`` lines
* ``timeout = 2 * rtt + TIMEOUT_EXTRA`` core cycles

The window covers the round trip at line rate (711/1024 is 1/1.44 to four
digits) plus two frames. A single frame of MTU size is therefore always
admitted on an idle link.

The replay timeout guards the oldest unacknowledged frame. Because the far
end cannot acknowledge a frame before it has all of it, the count starts on
the core edge on which that frame's last beat moves at egress without
``egrN_abort``. When the frame had already left whole as an ACK made it the
oldest, the count starts on that ACK's C3 edge instead. A NAK or a timeout
sends the oldest frame again, so the count then waits until its last beat
has left again. The count takes the value of ``timeout`` in the cycle after
its start edge, and a later change of ``rtt`` or ``TIMEOUT_EXTRA`` applies
from the next start. If no ACK
or NAK counts in the meantime, the timeout fires ``timeout + 2`` edges after
the start edge, later only while the descriptor read port is busy, and acts
as a NAK of the oldest unacknowledged frame.

Link start
----------

The sequence numbers of the two ends must agree before any frame is sent.
After the port is enabled, and so after each reset of the core, the port
runs link start. Ingress is then held off, ACKs and NAKs are discarded, and
a link-start probe falls due every ``PROBE_INTERVAL`` cycles, the first one
``PROBE_INTERVAL`` cycles after link start begins, on the cadence of Round
trip, window and timeout also while a probe waits at the pins. A link-start
probe counts as sent when it moves at the pins. The first echo with the
start flag whose timestamp equals the one that the last sent link-start
probe carried at the pins ends link start. Echoes that arrive before the
first probe is sent are discarded.

Because the probe timer restarts at each reset, the first link-start probe
after a reset can carry the same timestamp as one sent before it. Set
``PROBE_INTERVAL`` longer than the longest round trip of the link, so that
all echoes of earlier probes have arrived, and been discarded, before the
new probe leaves. Field 43:32 of the echo that ends link start becomes the
next sequence number to send and the oldest unacknowledged one, its
round-trip sample sets ``rtt``, and the link is up. The first admitted frame
is written from ``REGION_BASE``. Because the receive link keeps order, an
ACK sent by the far end before it saw the new probe arrives before the echo
and is discarded.

Registers
---------

Addresses are byte addresses of 32-bit registers, and the low two bits are
ignored. 0x000 to 0x0FF hold the global registers and 0x100 to 0x4FF hold
one block of 256 bytes for each port, port N at ``0x100 * (N + 1)``.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52524201
     - Block identifier and version
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00000408
     - 7:0 banks, 11:8 ports
   * - 0x008
     - ``GLOBAL_CTRL``
     - RW
     - 0
     - 0 enable. A port runs only while this bit and its ``CTRL.enable``
       are set

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - 0 enable
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - 0 enabled, 1 link up, 2 replaying, 3 enable refused, 4 receive side
       in reset
   * - 0x08
     - ``REGION_BASE``
     - RW
     - 0
     - 10:0 first pool line of the region
   * - 0x0C
     - ``REGION_SIZE``
     - RW
     - 0
     - 11:0 lines in the region
   * - 0x10
     - ``MTU``
     - RW
     - 9600
     - 13:0 largest frame in bytes
   * - 0x14
     - ``PROBE_INTERVAL``
     - RW
     - 4096
     - 15:0 core cycles between probes, at least 64. A new value applies
       from the next probe due, and the interval running keeps its length
   * - 0x18
     - ``TIMEOUT_EXTRA``
     - RW
     - 512
     - 15:0 core cycles added to twice the round trip
   * - 0x1C
     - ``RTT``
     - RO
     - 0
     - 15:0 filtered round trip in core cycles
   * - 0x20
     - ``WINDOW``
     - RO
     - 0
     - 11:0 window in lines. Follows the window formula with the current ``rtt``
       and settings, also while the link is down
   * - 0x24
     - ``SEQ``
     - RO
     - 0
     - 11:0 next sequence number, 27:16 oldest unacknowledged
   * - 0x28
     - ``FRAMES``
     - RO
     - 0
     - Frames admitted, wraps
   * - 0x2C
     - ``NAKS``
     - RC
     - 0
     - NAKs that counted, cleared on read
   * - 0x30
     - ``TIMEOUTS``
     - RC
     - 0
     - Replay timeouts, cleared on read
   * - 0x34
     - ``REPLAYS``
     - RC
     - 0
     - Frames that a replay started again after they had started at
       egress before, cleared on read
   * - 0x38
     - ``RX_ERRORS``
     - RC
     - 0
     - Receive words discarded by type or window, cleared on read
   * - 0x3C
     - ``RX_DROPPED``
     - RO
     - 0
     - 15:0 receive words dropped while the crossing was full or held in
       reset, wraps, cleared by the receive reset

A write to an RO or RC register has no effect, and with every strobe set it
answers OKAY.

``REGION_BASE``, ``REGION_SIZE`` and ``MTU`` can be written only while
``CTRL.enable`` and ``STATUS`` bit 0 are both 0. Other writes to them are
ignored. Setting ``CTRL.enable`` is refused, leaving it 0 and setting
``STATUS`` bit 3, when the region is empty, is not a multiple of 8 lines in
size and base, runs past line 2047, or holds fewer than ``2 * mtu_lines``
lines. Bit 3 clears on the next write to ``CTRL``. Regions of different
ports must not overlap, and the block does not check this.

Clearing ``CTRL.enable`` or ``GLOBAL_CTRL.enable`` stops the port at the
next ingress frame boundary. Until then the port runs as before, ``STATUS``
bit 0 stays 1, and ACKs, NAKs and replay timeouts still act and are
counted. Setting the enable again before the boundary does not cancel the
stop, and the port then runs link start. At the boundary ingress is held
off, an open egress frame is aborted, all unacknowledged frames are
dropped, and the port returns to the disabled state, with ``STATUS`` bit 0
clear. A first beat that is presented at the egress pins or enters the
egress register at the boundary leaves as an aborted one-beat frame, with
``sof``, ``eof`` and ``abort`` high. A probe at the pins then stays until
it moves. Counters and settings are kept.

AXI4-Lite
~~~~~~~~~

The slave takes one access at a time. When a write address with its data
and a read address are both waiting, the write goes first. The responses
are:

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - Mapped register, ``axi_wstrb`` all ones on a write
     - OKAY
   * - Write with any strobe low
     - SLVERR, no effect
   * - Address 0x500 and up, or an unused offset in a block
     - DECERR, reads return 0
   * - Access accepted before or during a core reset
     - SLVERR, reads return 0, a write may or may not have taken effect

When more than one case applies, SLVERR wins over DECERR. A write takes
effect in the port before its response is sent.

A clear-on-read counter is cleared exactly once for each read that returns
OKAY. A read cancelled by ``cfg_rst_n`` may or may not have cleared its
counter. An access takes at most 16 ``cfg_clk`` cycles from address to
response while the core is out of reset.

Resets
------

Each clock domain has a separate reset, and a reset of one domain alone
leaves the others running.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the ports see
   * - ``core_rst_n``
     - All core_clk registers of the ports, the pool logic and the
       register file. All settings return to their reset values.
     - The ports and the pool logic take the reset on the third
       ``core_clk`` edge after the pin falls, and the register file on the
       fourth. ``ingN_ready`` falls on the second edge, so an ingress beat
       taken up to that edge is lost with the reset and none is taken on
       the third or later. ``egrN_valid`` falls on the third edge, and a
       frame open at egress ends there without an ``eof`` or ``abort``
       beat. AXI ``awready``, ``wready`` and ``arready`` are low on every
       ``cfg_clk`` edge after the third core edge. Accepted accesses are
       answered with SLVERR. Receive words are dropped and counted in
       ``RX_DROPPED``.
   * - ``cfg_rst_n``
     - The AXI4-Lite slave. An access handed to the core is cancelled and
       its late answer discarded.
     - The slave takes the reset on the third ``cfg_clk`` edge after the
       pin falls. ``awready``, ``wready`` and ``arready`` fall on the
       second edge, so no transfer is taken on the third, and the other AXI
       outputs are low from the third. The ports keep running.
   * - ``rx_rst_nN``
     - Port N's receive input register, its side of the receive crossing
       and ``RX_DROPPED``
     - Receive words are ignored. Words in the first 16 ``rx_clkN`` cycles
       after the release may be dropped and counted in ``RX_DROPPED``. The
       core side empties the crossing and keeps running. ACKs then stop,
       and a replay timeout follows if frames wait.

Hold each reset pin low for at least 16 cycles of its clock (for
``cfg_rst_n``, of ``cfg_clk``). At power-up, pulse ``cfg_sync`` while
``core_rst_n`` is low, so that ``cfg_clk`` runs before ``cfg_rst_n`` is
released. The control outputs (``ready``, ``valid``, ``sof``, ``eof``,
``abort``, ``probe``, the AXI handshakes and ``scan_out``) are 0 or 1 in
each cycle after the reset ends. Data outputs are don't care while their
``valid`` is low.

Each reset is synchronized inside the block and lasts at least four cycles
of its clock after the pin is released. The first access or beat in the
cycle after that is accepted normally. The pool contents are not cleared by
a reset, and the ports read no line that they have not written since.

Timing at the pins
------------------

* A receive word is sampled on an ``rx_clkN`` edge (R0), written into the
  receive crossing on the next one (R1), and leaves the crossing on the
  third ``core_clk`` rising edge after R1 (C3). On a port that is up and
  idle, with its partition's clock gate closed, the word opens the gate and
  leaves one edge later, and an echo's round-trip sample is then one cycle
  longer. A probe that falls due on such a port also enters the egress
  register one edge late, stamped with the timer of that edge, so two
  probes can be ``PROBE_INTERVAL`` - 1 or ``PROBE_INTERVAL`` + 1 cycles
  apart. An unacknowledged frame keeps the gate open, so a NAK that names
  one always leaves at C3.
* For a NAK, the egress register holds the first replayed beat, with
  ``egrN_valid`` high, no later than the 13th core edge after C3, when
  ``egrN_ready`` has been high since the NAK and the lines of the named
  frame were written into the pool. Any NAK that the far end sends after
  receiving the frame qualifies, because the pool write takes about 20
  cycles and the link far longer. A NAK of a frame whose lines are
  still being written waits for them. The pipeline takes 10 edges and the
  read slot up to 3. The testbench reports the worst count as
  ``nak_replay_cycles``.
* The block moves a line per port and direction every 1.44 core cycles
  when all four ports write and replay at once. The testbench reports the
  lowest ratio of lines moved to lines offered at that rate as
  ``line_rate_permille``.

Partition pins
--------------

``rrb_port`` has the stream, receive and test pins of one port under the
names ``ing_*``, ``egr_*``, ``rx_valid``, ``rx_data``, ``rx_clk`` and
``rx_rst_n``, and the following pins toward the top. All are on
``core_clk`` and every output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock from the top's clock root (``scan_clk`` in shift mode)
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset, already synchronized at the top
   * - ``port_enable``
     - in
     - 1
     - ``GLOBAL_CTRL.enable``, registered at the top
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 8, 32
     - Register request, one cycle
   * - ``csr_ack``, ``csr_rdata``
     - out
     - 1, 32
     - Register answer, one cycle, 1 to 8 cycles after the request
   * - ``pw_valid``, ``pw_line``, ``pw_data``
     - out
     - 1, 11, 256
     - Pool write of one line
   * - ``pw_done``
     - in
     - 8
     - Bit B marks a write of this port to bank B that has reached the
       macro
   * - ``pr_valid``, ``pr_line``
     - out
     - 1, 11
     - Pool read of one line
   * - ``pr_slot``
     - in
     - 2
     - Read slot of this port in the current cycle
   * - ``pr_rvalid``, ``pr_rdata``
     - in
     - 1, 256
     - Read data, five cycles after the request, zero when not valid
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Scan chains of the partition

Pool lines
~~~~~~~~~~

A pool line number is 11 bits. Bits 2:0 give the bank and bits 10:3 the
row in that bank's macro. A region holds consecutive line numbers from
``REGION_BASE``, so a port writes its banks in turn.

Register bus
~~~~~~~~~~~~

The top's register file sends one request at a time to a port and waits
for ``csr_ack`` before the next. ``csr_addr`` is the byte offset in the
port's block. A read answers with the register in ``csr_rdata``, and a
write answers with ``csr_rdata`` zero. Bit 0 of ``csr_rdata`` on a write answer
is set when the offset is unused, which the top turns into DECERR.

Pool writes
~~~~~~~~~~~

The port may present one write a cycle. Each bank holds two write entries
for each port, so the port starts with two credits for each bank, spends
one for each write to that bank and gets one back with each ``pw_done``
pulse of that bank. A bank writes each port's lines in the order they came
and pulses ``pw_done`` once for each. Once the pulse has been seen, a read
of that line issued in a later cycle returns the new data.

Pool reads
~~~~~~~~~~

The port may present one read a cycle, to bank B only in a cycle where
``B mod 4`` equals ``pr_slot``. The bank then serves it in a fixed slot, so
``pr_rvalid`` and the line's data always arrive five cycles after the
request, and no two reads of one port return in the same cycle. A write
does not take a read slot. The port reads only lines whose ``pw_done`` it has
seen and that still belong to an unacknowledged frame or to one that the
replay has not yet passed.

The top drives ``pr_slot`` of port N in cycle t as ``(t + 2 - N) mod 4``,
where bank B serves reads of port ``(t - B) mod 4`` in cycle t. Note that
``pr_slot`` belongs to the cycle in which the request is on the pin, so a
port that loads its request register in cycle t must match the slot of
cycle t + 1, which is ``pr_slot + 1``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ACK or NAK and a timeout in the same cycle
     - The ACK or NAK is taken, and the timeout restarts
   * - NAK during a replay
     - The replay restarts at the new frame, and reads already issued are
       discarded on return
   * - ACK of frames being replayed
     - The frames are acknowledged. The replay goes on, and their lines
       are freed once it has passed them
   * - Ingress first beat and the replay reaching the same frame
     - The frame joins the replay and is caught as above
   * - Pool read and write of one bank in one cycle
     - The read goes in its slot, and the write waits
   * - Writes of several ports held in one bank
     - Round robin over ports, one write a cycle
   * - AXI write and read waiting together
     - Write first
   * - Register read from AXI and a counter event in the same cycle
     - A read-clear and an increment in one cycle leave the counter at 1
