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
synthesis to GDS once at full size. The whole `signoff` run of the
partition is complete in the `func` and `shift` modes at every corner.
The top's whole run had reported 21 of its checks after two hours, and its
clock, constraint, routing and record checks had not yet reported, when
these figures were committed (run T4). This first full pass shows every
class of violation. The partition routes clean and fails sign-off on
timing, clock and pin slew, and the RTL comparison. The top's crossbar
band overflows at global route, so its detailed route is far from clean
and its layout checks fail. The open items are listed under Status and,
with their figures, in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `c981001`. The layouts and figures below come
from that RTL. A later change to `rtl/` needs a reason from a report, a
review finding or a failing test, given in its commit message.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.
Runs P6, T4 and I1 and the cross-level checks ran on the RTL of commit
`c981001` with the flow of commit `676a542`; the testbench, coverage and
mutant figures come from `signoff run --only lock,design,bench,coverage,mutants`
on commit `c981001`. Sign-off timing is at SS (0.63 V, 100 C), TT and FF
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
| Global route overflow | 0 | 0 (rrb_port); 32,771 (bitonto_rrb) | P6, T4 |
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

- The top's crossbar band overflows at global route (32,771 in total, most
  on M4 and M6 at the die centre over x = 240 to 300 um), because each
  port's read return is one AND-OR of all eight banks and placement puts
  it where the bank data meet. Its detailed route is left with
  66,495 violations, so the top's layout, deck and timing checks fail.
  Building the read return as a chain of partial sums, one per column,
  is the planned fix (run T3).
- The top's core_clk insertion is over the 595 ps cap, and its regional
  gates are not within 40 ps of each other.
- Timing at both levels: `scan_in` and the pool read inputs pass through
  long hold-buffer chains, because their hold budgets start at the
  partition pin, and the receive synchronizers are timed as paths on the
  one scan clock in `shift` mode.
- The RTL comparison of the partition fails, because the egress FIFO
  keeps fields that synthesis removes as constants.
- The partition's core_clk skew (113.9 ps) and a few clock and pin slews
  are over their limits.
- The requirements estimate 24,000 instances per partition and 17,000 at
  the top. The partition synthesizes to 34,491 cells, because the replay
  FIFO of 16 lines and the registered inputs hold about 8,900 flops. The
  top synthesizes to 48,778 cells, because the write entries hold their
  line data (16,896 flops) and the estimate did not count them.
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
