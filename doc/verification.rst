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
     - 98.6%, 97.5%
   * - Line and branch coverage, ``rrb_port``
     - 90% each
     - 99.1%, 98.2%
   * - Mutants, ``bitonto_rrb``
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 18 of 20
   * - Mutants, ``rrb_port``
     - 26 of 30, 14 of 20 in control
     - passed, 2 and 6 survivors

Survivors and known weaknesses
------------------------------

Each survivor below still needs a better test. None was removed by
changing the design.

* ``rrb_port_desc``: a stuck bit of the last-beat byte count in a
  descriptor write that waited behind a NAK read. A second NAK that
  reaches back over frames admitted during a long replay would show it.
* ``rrb_port_egress``: the abort branch taken when a frame is open and no
  next beat is buffered. A NAK swept over every phase of a sparse ready
  pattern would reach it.
* ``rrb_port_retry``, ``rrb_port``, ``rrb_port_clock``,
  ``rrb_port_ingress``: terms of the regional clock gate's enable
  (``busy`` stuck at 1, ``quiet`` stuck at 0 in the ingress term, the reset
  term of the enable flop). They only keep the clock running longer or
  shorter while the port is idle, which the pins show only in a gate-level
  run with the gate closed at the wrong moment. A gate that never closes
  is caught by the idle power check (27.2% of full load on the synthesized
  netlists before the gate followed activity), which is not part of the
  mutant run.
* The assertions inside ``rrb_port`` (read slots, committed reads, one
  return, credits, entries) are enabled by the core reset input, which
  the testbench holds from time zero. In a run that starts from random
  state without that reset they could fire on the first edges, as the
  pool's assertions did before they were made to wait for the first
  reset.
* ``rrb_port_probe``: one bit of the probe interval counter, which changes
  the probe spacing by 64 cycles, inside the testbench's tolerance.
* ``rrb_csr``: a state decode that matters only if an access overlaps a
  busy one, which the register file never allows.
* ``rrb_reset_sync``: the first stage of the receive reset synchronizer
  without its reset, which shortens the reset by one cycle inside the
  16-cycle tolerance at the pins.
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
