T3: global route of the top and the crossbar band
=================================================

Global route was first tried on the T2 placement to judge the crossbar band
and the bank-pair channels (design review finding R7). Every variant
overflowed on the horizontal layers. The overflow sits in two places: over
the banks, where M6 is the only horizontal layer above the macros' M1 to M4
obstruction, and at the die centre, where global placement gathers the pool
bus because every bank and every port connects to it.

.. list-table::
   :header-rows: 1

   * - Placement
     - Band height
     - Layer adjustment
     - Total overflow
     - Worst layer
   * - As placed (outer pairs' cells at the die centre)
     - 60 um
     - 0.25
     - 62,233
     - M6 27,878
   * - As placed
     - 60 um
     - 0.05
     - 16,871
     - M6 16,037
   * - Pair cells moved into their channels
     - 60 um
     - 0.25
     - 73,082
     - M4 36,021
   * - Pair cells moved into their channels
     - 60 um
     - 0.05
     - 21,105
     - M6 17,124
   * - Channels, each broadcast bit buffered at each channel's foot
     - 60 um
     - 0.05
     - 38,173
     - M6 21,088
   * - As placed
     - 110 um
     - 0.15
     - 86,953
     - M4 56,851
   * - Pair cells moved into their channels
     - 110 um
     - 0.15
     - 79,251
     - M4 50,434
   * - Channels, broadcast buffered at the channels' feet
     - 110 um
     - 0.15
     - 140,575
     - M4 50,586

The nets named in the congestion report are mostly the write broadcasts
(``write_data``, 1,024 bits that each feed two entries in every bank) and
the bank read data (``bank_data``). A broadcast bit has sinks in all four
channels at every height, so its tree runs from channel to channel over the
banks. Buffering each bit at the foot of each channel moved that run into
the band, but the band then overflowed at the centre, where the pool bus
sits. A taller band did not help, because the pool bus and the broadcast
drivers stayed at the centre and the trees still crossed the banks.

The cause is the crossbar's structure rather than the band's size. Each
port's read return is an 8-input AND-OR for every bit, over the read data of
all eight banks, and placement puts those gates where their inputs meet,
near the centre. The 2,048 bank data wires then cross the band toward the
centre instead of a 1,024-bit partial return passing each column boundary
once, as the chain along the band in the plan would have it. The broadcasts
behave the same way in the other direction.

Decision for the first full pass: keep the 60 um band and the pair cells in
their channels (the pair gates must sit there for the clock trunk), and
route the top with its overflow to see every class of violation. The fix
belongs to the closure work: build the read return as a chain of partial
sums, one per pair column, and keep each chain stage and each broadcast
buffer in its column, so that a bus crosses each column boundary once. A
register stage per column would also do it, but would change the pool's
read latency, which the interface fixes at five cycles.
