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
they take about 3.3 s of simulation.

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
     - One short frame to one bank pair, idle, then a NAK of that frame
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
     - A long round trip with a 9600-byte MTU
   * - ``lossy_link``
     - Dropped and corrupted frames, lost ACKs and NAKs, replay timeouts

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
   * - Mutants, ``bitonto_rrb``
     - 26 of 30, 14 of 20 in control
     - 26 of 30, 18 of 20
   * - Mutants, ``rrb_port``
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 16 of 20

Survivors and known weaknesses
------------------------------

Each survivor below still needs a better test. None was removed by
changing the design. The mutant run draws its mutants from the RTL, so the
set changes with the RTL; these are the survivors of the commit that the
README names.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - What a test must show
   * - ``rrb_port``
     - ``busy`` stuck at 1 (``rrb_port.sv``), ``quiet`` stuck at 0 in the
       ingress gate term
     - The gate never closes. Only power shows it: the idle power check
       read 27.2% of full load on the synthesized netlists while the gate
       stayed open, and it is not part of the mutant run.
   * - ``rrb_port``
     - ``nak_hit[0]`` stuck at 0 in ``keep_op`` (``rrb_port_desc.sv``)
     - A NAK that lands on a descriptor operation waiting in the first
       slot of the queue
   * - ``rrb_port``
     - ``~latest_closed`` inverted in ``walker_want`` (``rrb_port_retry.sv``)
     - A freeing walk that starts while the newest frame is still open
   * - ``rrb_port``
     - a constant bit of ``op_write`` inverted in ``take_write``
       (``rrb_port_desc.sv``)
     - A descriptor write and a read that meet in one cycle
   * - ``bitonto_rrb``
     - bit 24 of ``queue_data`` stuck at 0 (``rrb_port_desc.sv``, port 3)
     - A descriptor whose bit 24 is set, read back through the queue of
       port 3
   * - ``bitonto_rrb``
     - ``state_q[1]`` inverted in the accept condition of ``rrb_csr``
     - A register write accepted while the register file is in its second
       state
   * - ``bitonto_rrb``
     - the first stage of port 1's receive reset synchronizer never reset
     - The receive reset shortened by one cycle, inside the 16-cycle
       tolerance at the pins
   * - ``bitonto_rrb``
     - ``!free_valid`` inverted in ``free_beat`` (``rrb_port_egress.sv``,
       port 1)
     - An egress beat freed while no free beat is buffered
   * - ``bitonto_rrb``
     - the reset value of ``settle`` in ``rrb_port_csr`` inverted
     - The gate stays open one more cycle after reset. Only power shows it.

Other known weaknesses:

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
