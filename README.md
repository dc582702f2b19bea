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

![rrb_port placed](runs/rrb_port_place.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on their floorplans, and both meet placed timing at SS. The
partition has its scan chains, clock tree and global route; detailed
routing, the top's clock tree and routing, the GDS and the whole
`signoff` runs are the next work (see Status).

## Targets and results

The RTL has not changed since commit `d61318f`, and every figure below
comes from runs on that RTL, recorded in `runs/` under the run named in
each row; the testbench and mutant figures come from `make ci` on commit
`83e4520`. Placed timing is at SS (0.63 V, 100 C) with 5% derates, 27 ps of setup
uncertainty, ideal clocks and estimated wire parasitics, so it is not a
sign-off figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 888.889 ps | met at placement in rrb_port (WNS +1.4 ps) | P3 |
| Placed WNS, rrb_port | no worse than -45 ps | +1.4 ps, TNS 0 | P3 |
| Placed WNS, bitonto_rrb | no worse than -45 ps | +63.3 ps inside the top; every functional boundary path met with the partition's tree abstract | T2 |
| Line rate, four ports writing and replaying | 1000 permille or more | 1000 | bench `workload` |
| NAK to first replayed beat | 13 cycles or less | 12 | bench `workload`, `nak_storm` |
| Cells, rrb_port | 48,000 planned in the limits, 72,000 allowed | 34,412 after synthesis | P3 |
| Cells, bitonto_rrb | 34,000 planned in the limits, 51,000 allowed | 48,564 after synthesis | T2 |
| SLVT share | 25% of instances or less | 19.1% (rrb_port, placed) | P3 |
| Starting utilization, rrb_port | 52% | 52% | P3 |
| Line and branch coverage, bitonto_rrb | 90% each | 98.6% lines, 97.5% branches | bench |
| Line and branch coverage, rrb_port | 90% each | 99.1% lines, 98.2% branches | bench |
| Mutants caught, bitonto_rrb | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | bench |
| Mutants caught, rrb_port | 26 of 30, 14 of 20 in control | passed (2 and 6 survivors listed) | bench |
| core_clk insertion, rrb_port | 595 ps or less | 334 to 388 ps at SS (tree, placement wires) | P4 |
| core_clk skew, rrb_port | 100 ps or less | 54.2 ps at SS, 41.6 ps at FF | P4 |
| rx_clk insertion and skew, rrb_port | 350 ps, 100 ps | 151 to 184 ps, 33.7 ps at SS | P4 |
| Regional gate arrivals (eight within 40 ps) | 40 ps | partition gate 121.6 ps at SS; the top's gates are not built | |
| Global route overflow, rrb_port | 0 | 0 on M1 to M6 | P4 |
| Hold, IR drop, idle power ratio, flat timing | see the specification | not measured yet | |

## Status

Closed: the specification and interface, the design review table, both
Murphi models (`make model`), the full RTL of both levels, the testbench
and its reference model (twelve runs, all passing, mutants caught above
the bars at both levels, coverage above 97% and in CI), constraints for the `func` and `shift` modes at
both levels, the flow through placement of both levels with the floorplan
check, and the four-state reset and SLVT share checks.

Open, each listed in `signoff/pending`:

- The requirements estimate 24,000 instances per partition and 17,000 at
  the top. The partition synthesizes to 34,412 cells, because the replay
  FIFO of 16 lines and the registered inputs hold about 8,900 flops. The
  top synthesizes to 48,564 cells, because the write entries hold their
  line data (16,896 flops) and the estimate did not count them. These are
  the corrected estimates at eight banks; six banks would cut the top by a
  quarter but load the banks to 93%, so eight were kept.
- No detailed route, GDS or whole `signoff` run exists yet at either
  level, so every layout, deck and sign-off timing check is open. The
  top has no clock tree yet.
- The cells of the outer bank pairs are placed near the die centre
  instead of in their channels (run T2), against the floorplan.
- The protocol model of the replay pipeline passes only at a reduced size
  where the caught-frame lead is a whole frame, so it does not confirm the
  lead of 12 lines; the testbench's `catch_up` run measures it.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which
is the sign-off of both levels, and Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and GNU make. `make model`
also needs rumur (Debian package `rumur`). The ASAP7 platform and its
fakeram macros are used where they lie under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, testbench, coverage and mutants at both levels, the partition's flow through global placement with the floorplan check, `signoff --early` at both levels, and the project's own checks, in about 28 minutes. `.ci/run` calls it. |
| `make place-rrb_port` | Synthesis, floorplan, grid, taps, scan swap and placement of the partition |
| `make abstract-rrb_port` | The partition's LEF and Liberty, one corner per session |
| `make place-bitonto_rrb` | The top, with the partition's abstract |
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
