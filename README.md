# Bitonto-RRB

Bitonto-RRB is the link-level retry buffer of a group of four 200G
long-reach switch ports, built in ASAP7 at a core clock of 1.125 GHz. Each
port numbers the frames that the switch core sends it, forwards every beat
to its MAC and keeps a copy of each 256-bit line in a shared pool until the
far end acknowledges the frame. On a NAK or a replay timeout the port
rewinds and sends the frame and every later one again from the pool. The
design has two levels: the port partition `rrb_port`, hardened once and
placed four times, and the top `bitonto_rrb` with the pool of eight
256x256 SRAM banks, the crossbars, the clock root and the AXI4-Lite
register interface.

![rrb_port routed](runs/rrb_port_final.png)

The design is **not signed off**. Both levels have been taken from
synthesis to GDS once at full size, and each has had a whole `signoff`
run in the `func` and `shift` modes at every corner (runs P6 and T4). The
partition routes clean and passes 23 checks, and fails on timing, clock
and pin slew, and the RTL comparison. The top passes 20 checks. Its
crossbar band overflowed at global route, so its detailed route is far
from clean and its layout, deck and timing checks fail. A closure round on
the partition (runs P7 to P9) and a restructured read return at the top
(runs T5 and T6, which bring the top's global-route overflow from
32,771 to 802) have started on the
RTL and flow of this commit, and neither has reached sign-off yet. The
open items are listed under Status and, with their figures, in
`signoff/pending`.

## RTL freeze

The RTL was frozen at commit `c981001`, and runs P6, T4 and I1 come from
that RTL. Each later change to `rtl/` gives its reason from a report, a
review finding or a failing test in its commit message:

| Commit | Change | Reason |
|---|---|---|
| `1b2abed` | The partition's pool-access assertions wait for a core reset held for eight edges | The top's gate-level runs failed from random starts at 1 ns (run T4); the netlist is unchanged |
| `c8a61a3` | The egress FIFO keeps only the fields that vary | The rtl check found 5,595 registers whose next states differ (run P6) |
| `039246b` | The read return runs as chains through the bank pairs, and each port's pool registers are a module of their own | The top's global route overflowed by 32,771 at the die centre (runs T3, T4) |
| `6b1fb7f` | The ingress keeps the descriptor's constant flag and spare bits out of its register | The rtl check on the netlist of run P9 found desc_data[26] without a partner, and behind it four u_desc.queue_data bits whose next states differ |
| `603c480` | The descriptor unit takes no read on one macro while a read on the other waits behind a NAK read | `lossy_link` failed at both levels from cycle 10,641, where port 0 replayed frame 1506 with the length and byte count of frame 1507, because two descriptor reads finished in one cycle and one was lost. The same loss made its stale-NAK phase miss timeouts and stop on `a_no_overwrite` at 12,985 ns |
| `aab024e` | The egress also holds a probe in the cycle of a rewind | With the fix above, `lossy_link` failed at cycle 11,104, where port 2 sent a probe taken in the NAK's own cycle ahead of the first replayed beat |
| `e5f7ca4` | The ingress admits the next frame of a parity only when the descriptor queue holds room for every earlier write of that parity, queued or still in the ingress | In a variant of `lossy_link` with the stale-NAK phase right after the lossy traffic, a descriptor write of port 2 met a full queue at cycle 7,539, and the replays that followed had wrong lengths and byte counts |

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.
Runs P6, T4 and I1 and the cross-level checks ran on the RTL of commit
`c981001` with the flow of commit `676a542`, and the whole sign-off runs
of P6 and T4 were repeated with `--record` on commit `1b2abed`. Run P9
ran on commit `5c74442`, run T5 on commit `3db8a2a` and run T6 on
commit `8128af3`. The testbench,
coverage and mutant figures come from
`signoff run --only lock,design,bench,coverage,mutants` on commit
`c981001` and were the same on commit `039246b`. Sign-off timing is at SS (0.63 V, 100 C), TT and FF
with extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, rrb_port | 888.889 ps | setup -641.8 ps at SS, from `scan_in[0]` into the first receive chain flop; hold -227.4 ps at SS in `shift` | P6 |
| Core clock, bitonto_rrb | 888.889 ps | flat timing of both levels: setup -413.3 ps, hold -115.7 ps at SS in `func`; hold -852.3 ps at SS in `shift` | T4 |
| Line rate, four ports writing and replaying | 1000 permille or more | 1000 | bench `workload` |
| NAK to first replayed beat | 13 cycles or less | 12 | bench `workload`, `nak_storm` |
| Cells, rrb_port | 48,000 planned in the limits, 72,000 allowed | 34,491 after synthesis, 41,764 placed | P6 |
| Cells, bitonto_rrb | 34,000 planned in the limits, 51,000 allowed | 48,778 after synthesis | T4 |
| SLVT share | 25% of instances or less | 21.0% (rrb_port final); 1.5% (bitonto_rrb final) | P6, T4 |
| Starting utilization, rrb_port | 52% | 52% (core 122.3 x 99.9 um) | P6 |
| Line and branch coverage, bitonto_rrb | 90% each | 98.5% lines, 97.4% branches | bench |
| Line and branch coverage, rrb_port | 90% each | 99.0% lines, 98.0% branches | bench |
| Mutants caught, bitonto_rrb | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | bench |
| Mutants caught, rrb_port | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | bench |
| core_clk insertion and skew, rrb_port | 595 ps, 100 ps | 230.6 to 344.4 ps, skew 113.9 ps at SS (fails skew) | P6 |
| rx_clk insertion and skew, rrb_port | 350 ps, 100 ps | 112.6 to 115.3 ps, 2.7 ps at SS | P6 |
| core_clk insertion, bitonto_rrb | 595 ps | 697.2 to 1,135.9 ps at SS, skew 438.8 ps (flat) | T4 |
| Regional gate arrivals (eight within 40 ps) | 40 ps | outputs at 504.3 to 635.7 ps at SS, 131.4 ps apart (flat) | T4 |
| Global route overflow | 0 | 0 (rrb_port); 32,771 (bitonto_rrb), 17,180 with the read-return chains, 802 with the broadcasts buffered at the channel feet | P6, T4, T5, T6 |
| Detailed route violations | 0 | 0 (rrb_port); 66,495 (bitonto_rrb) | P6, T4 |
| Static IR drop | 1.6% at the top | 1.244% on the top's floorplan grid with the plan's bumps; 0.90% in the top's sign-off; 0.19% in rrb_port | IR1, T4, P6 |
| Idle to full-load standard-cell power | 18% | 7.6% on the synthesized netlists without parasitics; 12.6% on the final netlists with their parasitics (idle 19.6 mW, full load 155.9 mW) | I1, T4 |
| Flat timing across both levels | met at SS and FF | `func`: setup -413.3 ps at SS and -51.0 ps at FF, hold -115.7 ps at SS and -89.6 ps at FF; `shift`: hold -852.3 ps at SS and -604.8 ps at FF | T4 |

## Status

Closed: the specification and interface, the design review, both Murphi
models (`make model`), the RTL of both levels, the testbench with its
reference model, coverage and mutants in CI at both levels, constraints
for the `func` and `shift` modes, scan at both levels (20 chains at the
top, lockup latch at the one change of domain), the clock trunk and the
regional gates, the flow from synthesis to GDS at both levels, and the
project's checks (four-state reset, SLVT share, floorplan, scan shift,
clock tree, gate arrivals, flat timing, idle power and the top's IR drop on
its floorplan grid), each seen to fail on a bad input.

Open, each listed in `signoff/pending` with its figure:

- The top's crossbar overflowed at global route by 32,771 in run T4, and
  its one-pass detailed route left 172,935 rule markers (86,390 shorts),
  so the top's routing, deck, LVS and timing checks fail. With the read
  return built as chains and each column's stage placed in the band (run
  T5) the overflow is 17,180, and with each write broadcast buffered at
  the foot of every pair channel (run T6) it is 802, at the feet of the
  two inner channels. Neither has been routed in detail yet.
- The top's core_clk insertion is over the 595 ps cap (mean 824.1 ps at
  SS), its skew is 435.7 ps, and its regional gates are not within 40 ps
  of each other. The bank address registers see 157 ps of clock slew.
- Timing at both levels: the pool and receive inputs of the partitions
  pass through long hold-buffer chains, because their hold budgets start
  at the partition pin, and the shift-mode hold repair strings buffers
  between each partition's `scan_out` and the die pins, which then miss
  their functional output budget (run T5).
- The top's sign-off found core_clk to rx_clkN crossings into each
  partition's `scan_in[0]` with no bound. The top's constraints now time
  those scan inputs on the receive clocks, which has not yet been run.
- The partition's changes of run P9 (FIFO entries, scan input clock, shift
  hold repair, clock leaves, slew margin, repair on global-route
  parasitics) have not yet reached sign-off, and its RTL comparison,
  timing, clock slew and pin slew stay open from run P6. Its core_clk skew
  in the project's own clock report is 113.9 ps.
- The flow has no metal-level ECO stage on the routed database. One was
  tried and stopped, because its detailed route restarted the whole
  partition (run P9).
- The requirements estimate 24,000 instances per partition and 17,000 at
  the top. The partition synthesizes to 34,491 cells, because the replay
  FIFO of 16 lines and the registered inputs hold about 8,900 flops. The
  top synthesizes to 48,778 cells (49,676 with the read-return chains),
  because the write entries hold their line data (16,896 flops) and the
  estimate did not count them.
- The protocol model of the replay pipeline passes only at a reduced size
  where the caught-frame lead is a whole frame, so it does not confirm the
  lead of 12 lines; the testbench's `catch_up` run measures it.
- The top has no LEF or Liberty view of its own yet.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which
is the sign-off of both levels, and Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick and GNU make.
`make model` also needs rumur (Debian package `rumur`). The ASAP7 platform
and its fakeram macros are used where they lie under
`$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, testbench, coverage and mutants at both levels, the partition's flow through placement with the floorplan check, `signoff --early` at both levels, and the project's own checks. `.ci/run` calls it. |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff` on each, and every project check on the final databases (several hours, outside CI) |
| `make final-rrb_port abstract-final-rrb_port` | The partition to GDS, and its LEF and Liberty from the routed database, one corner per session |
| `make final-bitonto_rrb` | The top to GDS, with the partition's views and layout |
| `make flat-timing clock-arrivals idle-power top-ir-floorplan` | The checks across both levels; each has a `-fails` target that feeds it a bad input |
| `make scan-shift-rrb_port scan-shift-bitonto_rrb` | Shift every chain of a final netlist |
| `make final-pictures` | The layout pictures of `runs/` from the final databases |
| `make model` | The two Murphi models (outside CI) |

`build/` may be a link to a folder elsewhere; every stage reruns when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, reference model and simulation models of kit cells |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `model/` | Murphi models of the link protocol and the replay pipeline |
| `signoff/` | `signoff` configurations, locked limits and open items |
| `scripts/` | Project checks and the CI steps |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs, run records and layout pictures |
| `tests/cases/` | Inputs that the project's checks must reject |
