The rtl check on the partition's netlist
=======================================

On the netlist of run P9, with its clock-tree database in place of the
final one, ``signoff run --only rtl`` reported::

   1249 of 9153 registers' next states differ from the RTL: u_egress.fresh_seq,
   u_clock.gate_enable, u_clock.settle_count[0] ...
   73 registers of the RTL have no partner: u_retry.limit[3][0], ...
   62 registers of the final netlist have no partner: u_desc.nak_bypass_data[26]_reg, ...

The synthesis log of run P9, and a rerun of ``flow/synth.tcl`` that wrote
the design after each step, give one pass for each group of registers.

Read pointers in memory read ports
----------------------------------

``memory_dff``, inside the coarse ``synth`` step, moved the read pointer of
four small arrays into their read ports::

   Checking read port address `\fifo'[0] in module `\rrb_port_egress$rrb_port.u_egress': merged address FF to cell.
   Checking read port address `\buffer_data'[0] in module `\rrb_port_ingress$rrb_port.u_ingress': merged address FF to cell.

``memory_map`` later rebuilt each port with an address register of its own
(``Extracted addr FF from read port 0 of ...fifo: $\fifo$rdreg[0]``). These
copies of ``fifo_read``, ``read_slot``, ``commit_line[2:0]`` and
``ahead_read`` drive only unnamed wires, so the ``_reg`` rename skipped them
and the netlist holds them as ``u_egress._27941_`` to ``_27944_``,
``u_ingress._8975_`` to ``_8979_`` and ``u_replay._4386_`` and ``_4387_``.
The check cannot pair them, gives them free start values, and the FIFO heads
then differ. The registers fed by those heads (``fresh_seq`` and ``used`` in
the egress, ``read_slot``, ``buffer_count``, ``uncommitted`` and
``mark_read`` in the ingress) lose their partners although both sides carry
their names, and the difference reaches ``u_clock.gate_enable``.

Synthesis now runs with ``-nordff``, so each array is read through the RTL's
own pointer register.

Constant descriptor flag
------------------------

``desc_data[26]`` only ever loads 1 and has no reset. ``opt_dff`` in the
coarse step replaced it by the constant
(``Setting constant 1-bit at position 17 on $auto$ff.cc:337:slice$2940``),
while the check gives the RTL register a free start value. Bits 26 and 58 of
``u_desc.queue_data`` then differed. The ingress now registers only the
fields that vary and drives the flag and spare bits as constants.

Groups that need no change
--------------------------

``opt_merge`` joined registers with equal inputs: ``latest_bytes`` with
``desc_data[25:21]``, ``last_line`` with ``pr_line``, ``word_ts`` with
``word_seq``, two bits of ``limit``, low bits of ``product_low`` with
``product_high`` and the top Gray bits of the receive FIFO. With both
changes the check lists none of them without a partner.

``nak_bypass_data[31:26]``, ``request_bypass_data[31:26]`` and
``stage_read`` stay in the netlist because the units keep their hierarchy,
and they drive ports that nothing reads outside (``return_error`` feeds only
an assertion). They reach no compared point.

Results
-------

Each column is ``signoff run --only rtl`` on the netlist named, with the
floorplan database standing in for the final one after run P9.

.. list-table::
   :header-rows: 1

   * - Figure
     - P9 netlist
     - ``-nordff``
     - ``-nordff`` and descriptor change
   * - Registers whose next states differ
     - 1,249 of 9,153
     - 4 of 9,245
     - 0 of 9,240
   * - RTL registers without a partner
     - 73
     - 5
     - 0
   * - Cells (``synth_stat``)
     - 34,103
     - 34,035
     - 34,109
   * - Flip-flops
     - 9,185
     - not read
     - 9,174
   * - Cell area (um2)
     - 5,602.6
     - not read
     - 5,606.4

In the last column 9,210 registers are proved and 30 compare points rest on
64 random runs of 20,000 cycles without a difference (the constant bits 27
to 31 of ``u_desc.queue_data`` and the descriptor write data). The bench
passes on both levels with the descriptor change. The top's netlist is the
same file with and without ``-nordff``, and its rtl check passes (21,650 of
21,650 registers).

Coverage and mutants pass on the new RTL. The gatesim check fails all 24
items, on the netlist of run P9 as on the new one, because from the second
random start the bank's read-slot assertion fires at 1 ns
(``bank 1 read outside its slot, ports 1000`` on the P9 netlist). That
assertion starts after a single low edge of the bank's registered reset,
which powers up at random.

The new partition netlist has not been placed, timed or routed, and the rtl
check has not run on a clock-tree or routed database of it.
