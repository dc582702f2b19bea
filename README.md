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

![bitonto_rrb routed, run T34](runs/bitonto_rrb_final.png)

The routed top above is run T34, laid out on the current RTL with the
mends of the RTL freeze table, around the partition of run P34. The design
is **not signed off**, and no release has been made: release 1.0 needs a
commit on which `make signoff` from a clean checkout gives the figures
below.

The partition `rrb_port` on the current RTL is signed off: its whole
`signoff` run on run P34 ends with SIGNOFF PASS, setup +8.5 ps at SS and
hold +6.7 ps at FF. P34 is `make final-rrb_port abstract-final-rrb_port`
from an empty build folder. Run P35 built it again from an empty build
folder at the same thread counts: each stage figure that P34's record gives came out the same, and
its whole run passes again, with its `record` check within 2% of P34's
figures. The mends of `4ce4151` add 224 cells, and the
outline at 52% starting utilization stays at 124.416 x 102.060 um (12,698
um2 against the goal of 12,700).

The die around the partition is 528.768 x 267.3 um (141,340 um2), within
its goal, with the band between the partitions and the bank pairs at 71.5
um. T34 was synthesized, placed and routed by `make route-bitonto_rrb` on
P33's routed views while P34 was built, and its final stage ran with
P34's partition (see the record of P34 and T34). Its global route has no
overflow. Its detailed route ran beside the partition's route and ECO
stage and ended at the pass limit, after 64 passes in 3 hours 58 minutes,
with two metal spacing markers, one on the clock trunk and one at a bank
macro. Its sign-off groups, run apart, pass placement, grid, power, IR drop
(1.40% against 1.6%), the constraint checks, the logic checks and
gatesim, and `levels`, which reads P34's passing run on the same GDS.
They fail slack (setup -217.8 ps at SS in `func` on
720 endpoints, the read return from the bank pairs into the pool columns,
and hold by up to 47.9 ps at FF), electrical (slew up to 0.453 ns on 130
pins at SS), clocks (core_clk port skew on one register of the clock root,
and clock slew on four pins at TT), routing (the two route markers), and
lvs and macros. P34's obstruction reaches 0.45 um further east than the
P33 abstract that T34 was routed on, and five top wires at port 0 short to
P34's shapes there. The top must be routed again on P34's abstract (see
Status). The DRC deck, read on a fifth of the die's windows, finds 24
markers of the rules M4.W.3, M5.W.3 and M7.W.3 (a width that is an even
multiple of the minimum). On T33 every marker of these rules lay on the
clock trunk, whose non-default rule doubles the wire width. Its other
markers lie in rules that stock blocks break too, which the check does not
judge. The top is repaired last in its tree stage, ahead of both
routes, and has no ECO stage on its routed database yet. `goals` reads
figures that only a whole run measures, so it stops with an error when run
apart.

Runs T25 to T29 could not route the crossbar band in detail. A quarter of
T29's markers were signal wires against the via stacks that the M5 supply
straps drop through M3 and M4 onto the rails. Commit `ac52607` set the M5
straps 4.32 um apart instead of 2.16, and T30 and T33 routed with no
violation since.

The figures below come from the runs they name, and the commits of those
runs are given under Targets and results.

## Targets and results

Run P15 ran on the RTL and flow of commit `038747f`. Later commits change
documents and records, and for the top only the placement of the read
return stage in `flow/pair_channels.tcl`. Run T12 ran on that commit
too, with the clock-tree views of P15. Runs T13 and T14 reuse T12's
synthesis, floorplan and power grid and rerun placement to global route
with the return stage placement of commits `1da7e66` and `fe112c3`. Run T11 ran on commit
`cc4026f`, with partition views of run P12, whose netlist had lost the
ingress unit's clock gates (fixed in commit `c33ee29`). Runs T17 and T18
reuse T14's synthesis, floorplan and power grid with the views of run P20,
on commits `53b9df8` and `7be8f70` (the 20 congestion passes of
`15e7089` applied to both global routes). Runs P6
and T4, the last whole sign-off runs, ran on the RTL of commit `c981001`
with the flow of commit `676a542`, and were repeated with `--record` on
commit `1b2abed`. The testbench, coverage and mutant figures come from
`signoff run --only lock,design,bench,coverage,mutants` on the RTL of
commit `cc4026f`, at the top with the extra bench of commit `984db76`. Run E1 ran the ECO stage of commit `bab8e0c` on the routed database of run P20. Runs P21 to P24 reuse P20's stages up to the scan stitch, which ran on commit `628cdf9`; later commits change those stage scripts only at the top and in how they take their thread count. P21 and P22 ran the tree stage of commit `0b21667`, P23 the route stage of commit `1e86ff9` on P22's tree, and P24 the tree and route stages of that commit. Runs E2 and E3 ran the ECO stage of commits `44d7e69` (its func-only hold repair at a 5 ps margin) and `0080376` on P24's routed database; E3 was signed off with `--record` on the sources of commit `0080376`. Run P25 built the partition with `make final-rrb_port abstract-final-rrb_port` from an empty build folder on commit `0389be4` and was signed off with `--record`; run P26 did the same on the RTL of commit `0156806` with the ECO stage of commit `a94e097`. Run T19 built the top on P25's clock-tree views on commit `0389be4` and repaired it at global route; T20 ran the column read lag of commit `c22b7c8`, which is withdrawn. Runs P27 to P30 built the partition on commits `1b211d1` to `4618da2` (see their record). P30 is P28's build of commit `4618da2` up to the routed database, the ECO stage of commit `59f26b1` as its first pass (run P29) and the second pass of commit `8ab2973`, which was run by hand on P29's database with the command that `make` runs; the ECO's first pass is the same in both commits, so `make final-rrb_port` from an empty folder on this commit rebuilds it. P30 was signed off with `--record` on the sources of commit `8ab2973`. Run T21 rebuilt the top's clock tree and global route on T19's scan-stitched database with the read return hops of commit `6da629e`. Run T22 built the top from synthesis on commit `d466aae` with P30's routed views, and run T23 on commit `2bba3f5` with the same synthesis netlist and views. Run P31 built the partition from an empty build folder on commit `d466aae`, and its netlist and databases have the same checksums as P30's. Run T24 ran the tree stage and global route of commit `1f1aa7e` on T23's scan-stitched database. Run T25 ran the detailed route of `flow/route.tcl` on T24's global route. Run T26 is `make final-bitonto_rrb` on commit `ba44bb8`, up to its global route, and run T27 one detailed route pass of that commit's route stage on T26's global route (the only change, `droute_end_iter` 0, is not committed), followed by the final stage and the checks named in its record, on commit `882902b`. Runs X1 and X2 ran that route stage's global route on T26's tree database in working copies of commit `882902b` with the layer adjustment at 0.15, and X2 with 3 congestion passes. Run T28 is `make final-bitonto_rrb` on commit `19c2fab` in the main build folder up to its global route, which was stopped. Runs X3 to X5 ran that global route on T28's tree database in a scratch session at adjustments of 0.10, 0.20 and 0.10 with the long nets on M4 to M7, and run T29 ran the route stage's detailed route on X3's global route; commit `5fe700e` sets the adjustment of X3. The later commits `cf64bc7` and `d4c23a5` add the tree stage's supply check, which changes no database, and correct a comment. Runs IR3 and X6 rebuilt T28's power grid with other M5 pitches in scratch sessions (X6's global route and the start of its detailed route as X3's), run T30 is `make final-bitonto_rrb` on commit `ac52607` in the main build folder from synthesis to GDS with P30's views, run IR4 is `make top-ir-floorplan` on T30's grid, and runs X7 and X8 are `flow/eco.tcl` on a copy of T30's routed database, X8 without its clock buffer moves. T30's sign-off figures come from `signoff run signoff/bitonto_rrb.toml --only` with the timing, layout, decks, logic, levels and goals groups apart, and its flat timing, clock arrivals and idle power from `make flat-timing clock-arrivals idle-power` on T30's and P30's final databases. Run P32 is `make final-rrb_port abstract-final-rrb_port` from an empty build folder with the RTL of commit `b925d58`, and its ECO stage ran again on commit `4613502`, with the nets of the first try's blocked pins noted by hand ahead of its second pass, as the stage's later sessions would have; it was signed off on commit `4613502`. Run T31 is `make route-bitonto_rrb ABSTRACT_SOURCE=9_cts` on commit `232f720` with the tree views of a partition built from the RTL of `222235d`, and run T32 `make global-route-bitonto_rrb ABSTRACT_SOURCE=9_cts` on commit `5421391` with P32's tree views; IR5 is `make top-ir-floorplan` on T32's grid with the bump sources of commit `f6935d7`. Run P33 is P32's routed database through the ECO stage of commit `c40649e`, the final stage and the routed views in P32's build folder, signed off with `--record` on commit `24f5d4d` with the partition's pending rows removed. Run T33 is `make final-bitonto_rrb` on commit `342e70d` at 8 threads, in a build folder with a copy of P32's partition and T32's synthesis netlist, up to its detailed route; P33's partition then replaced P32's there, and the final stage ran by hand on commit `9d7490e` (see the record of P33 and T33). T33's sign-off figures come from `signoff run signoff/bitonto_rrb.toml --only` with the timing, layout, decks and logic groups apart on commit `9d7490e`, and its flat timing, clock arrivals and idle power from `make flat-timing clock-arrivals idle-power` on T33's and P33's final databases. Run P34 is `make final-rrb_port abstract-final-rrb_port` from an empty build folder on commit `4ce4151` with `THREADS=4 ROUTE_THREADS=4`, whose final stage and views ran again on commit `3ca1857`, signed off with `--record` on commit `0868037`. Run T34 is `make route-bitonto_rrb` on commit `4ce4151` at 8 threads in a build folder with a copy of P33's partition (`make -o` on its abstract), and its final stage ran on commit `3ca1857` after P34 replaced P33 there (see the record of P34 and T34). T34's sign-off figures come from `signoff run signoff/bitonto_rrb.toml --only` with the timing, layout, decks and logic groups apart on commit `3ca1857`, and `levels` and `goals` on commit `0868037`, and its flat timing, clock arrivals and idle power from `make flat-timing clock-arrivals idle-power` on T34's and P34's final databases. Run P35 is `make abstract-final-rrb_port abstract-rrb_port` from an empty build folder on commit `1eedd1a` with `THREADS=4 ROUTE_THREADS=4`, and its whole `signoff run signoff/rrb_port.toml` ran on that commit. Run X9 is `make global-route-bitonto_rrb` in a scratch build folder, with `make -o` on views written from P35's routed database before its ECO stage, and run T35 is `make final-bitonto_rrb` on commit `1eedd1a` in P35's build folder, up to its global route. The partition's testbench figures come from P34's sign-off, and the top's from `signoff run --only lock,design,bench,coverage,mutants` on commit `1a4009e`; `make ci` on a clean clone of commit `2f05cf9`, whose RTL adds only the register file's simulation waits of `0868037`, gave the same mutant figures and survivors. Figures marked global route are the flow's own timing
on global-route parasitics at SS with 5% derates, not sign-off's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, rrb_port | 888.889 ps | sign-off setup +8.5 ps at SS and hold +6.7 ps at FF; +4.8 ps of setup and -6.8 ps of hold at FF on the routed database before the ECO stage | P34 |
| Core clock, bitonto_rrb | 888.889 ps | sign-off on T34's routed top, whose last repair is in its tree stage: setup -217.8 ps at SS in `func` (720 endpoints, the read return), hold -47.9 ps at FF in `func` (630 endpoints) and in `shift`; -181.6 ps on its global-route parasitics | T34 |
| Line rate, four ports writing and replaying | 1000 permille or more | 1000 in `workload` and in every window of `frame_mix`; 726 with one-line frames alone during a replay (`one_line_replay`, a listed miss) | bench |
| NAK to first replayed beat | 13 cycles or less | 12 | bench `workload`, `nak_storm` |
| Cells, rrb_port | 48,000 planned, 72,000 allowed | 36,768 after synthesis (36,544 before the mends of `4ce4151`, 35,723 before the retry mends) | P34, P33, P30 |
| Cells, bitonto_rrb | 100,000 planned, 150,000 allowed | 49,676 after synthesis | T19 |
| Die area, rrb_port | 12,700 um2 | 12,698 um2 (124.416 x 102.060 um) | P34 |
| Die area, bitonto_rrb | 141,540 um2 | 141,340 um2 (528.768 x 267.3 um) | T34 |
| SLVT share | 25% of instances or less | 20.9% of 40,607 cells (rrb_port final netlist); 1.5% (bitonto_rrb final, before the SLVT clock buffers) | P30, T4 |
| Starting utilization, rrb_port | 52% | 51.8% of the netlist that placement starts from, without the mapping's buffers (outline height to the nearest row) | P30 |
| Line and branch coverage, bitonto_rrb | 90% each | 99.0% lines, 98.4% branches; 98.5% and 97.6% by the design's own runs | bench |
| Line and branch coverage, rrb_port | 90% each | 98.9% lines, 98.1% branches by the design's own runs; 99.2% and 98.9% with the extra runs | P34 |
| Mutants caught, bitonto_rrb | 26 of 30, 14 of 20 in control | 27 of 30 (26 by the design's own runs), 18 of 20 (18) on commit `1a4009e`, and the same on `2f05cf9`; the survivors are `head_lead` in port 3 and four that no rule of Interface can tell apart (Verification, Draw on the current RTL) | bench |
| Mutants caught, rrb_port | 26 of 30, 14 of 20 in control | 30 of 30 (29 by the design's own runs), 19 of 20 (18) | P34 |
| core_clk insertion and skew, rrb_port | 595 ps, 100 ps | 147.3 to 208.1 ps from the pin, skew 60.9 ps at SS and 38.4 ps at FF, on the final database | P30 |
| rx_clk insertion and skew, rrb_port | 350 ps, 100 ps | 83.2 to 90.5 ps, skew 7.3 ps at SS on the final database | P30 |
| core_clk insertion and skew, both levels flat | 595 ps, 100 ps | 482.1 to 662.6 ps at SS, skew 180.5 ps (both fail), the top's registers a mean 601.0 ps against the partitions' 526.8 to 567.9 ps; skew 132.2 ps at FF, on T34's final netlists (`make clock-arrivals`) | T34 |
| Regional gate outputs within 40 ps | 40 ps | 290.6 to 345.2 ps at SS, 54.5 ps apart (fails; 40.3 ps at FF), enable setup slack at least +168.4 ps, on T34's final netlists; 36.3 ps apart on T33's | T34, T33 |
| cfg_clk and receive clock insertion | 710 ps, 350 ps | 552.4 ps, skew 13.6 ps; 225.1 ps at most, skew 26.1 ps, at SS | T34 |
| Hold buffers after the tree, func / shift | | 1,332 / 325 (rrb_port, P34), 38 more at global route and 153 and 142 in the ECO's two passes; 2,129 / 322 (P32 and P33), 32 more at global route and 61 and 74 in the ECO's two passes; 5,906 / 20 (bitonto_rrb, T34), 5,594 / 21 (T33), 24,092 / 67 before the bank macro clock fix | P34, P33, T34, T33, T22 |
| Global route overflow | 0 | 0 (rrb_port); 0 (bitonto_rrb) at a layer adjustment of 0.10 with the M5 straps every 4.32 um and the taller band; 45 in 44 markers with the M5 straps every 2.16 um | P34, T34, X3 |
| Detailed route violations | 0 | 0 (rrb_port) after the route stage and after each ECO pass (4 steps, 36.0 minutes, in the second); 2 (bitonto_rrb) after the pass limit of 64 passes in 3 hours 58 minutes beside the partition's ECO stage, and 0 after 16 passes on the RTL before, where the floorplan before T30 left 60,907 after three | P34; T34, T33, T29 |
| Static IR drop | 1.6% at the top, 0.4% in rrb_port | 1.29% (VDD) and 1.40% (VSS) in the top's sign-off on T34 at TT (1.23% and 1.24% on T33); 1.432% (VDD) on T32's floorplan grid, which T33 and T34 share, with the partitions at 25.4 mW; rrb_port 0.24% (VDD) in sign-off | T34, T33, IR5, P34 |
| Idle to full-load standard-cell power | 18% | 16.7% on the final netlists with their parasitics (idle 26.2 mW, full load 156.4 mW of cells) | T34 |
| Flat timing across both levels | met at SS and FF | `func`: setup -218.2 ps and hold -48.0 ps at SS, setup +69.7 ps and hold -53.6 ps at FF; `shift`: hold -28.8 ps at SS and -90.5 ps at FF, on T34's final netlists (`make flat-timing`) | T34 |

## Status

Closed, each with a check that has been seen to fail on a bad input where
the project wrote the check: the specification and interface, the design
review, both Murphi models (`make model`), the RTL of both levels with the
three faults that the `lossy_link` run found fixed, the testbench with its
reference model, coverage and mutants in CI at both levels, the partition's
RTL comparison (`rtl` passes on the synthesized netlist of this RTL with a
floorplan database), constraints for the `func` and `shift` modes with the
partition's minimum input delays, the partition's routing, DRC, LVS and
die-area goal in its whole sign-off (runs P15, P25, P30, P33 and, on the current RTL, P34, which passes every check), the top's detailed route with no
violation on the RTL before the current one (runs T30 and T33), scan insertion and stitching at both
levels with a lockup latch at the end of each receive chain (its shift
timing at the top is open below), the hand-off views target (`make
views`, run V1 on the P6 and T4 databases), and the project's own checks
(four-state reset, SLVT share, floorplan, scan shift, clock tree, gate
arrivals with enable slack, flat timing, idle power and the top's IR drop
on its floorplan grid).

Open, with the sign-off items also listed in `signoff/pending` with their figures:

- T34 was placed and routed on P33's views and assembled with P34's
  partition. P34's obstruction on M1 to M6 reaches 0.45 um further east,
  and five top wires of port 0's `csr_rdata` nets that T34 routed there
  short to P34's shapes, so the top's `lvs` check fails (see the record of
  P34 and T34). The top must be routed again on P34's abstract, which
  `make final-bitonto_rrb` does on the views of the partition that it
  builds. Run T35 does this on the views of P35, which is P34 built
  again. T35 has been placed, given its tree and routed globally (no
  overflow, setup -177.2 ps on global-route parasitics), and its detailed
  route, final stage and sign-off groups have not run yet (see the record
  of P35 and T35).
- T34's detailed route ran beside the partition's route and ECO stage
  and ended at its pass limit, after 64 passes, with two metal spacing
  markers, one between the west clock trunk and VDD on M4 and one at a bank
  macro on M2. On the RTL before, the top's detailed route finished with
  no violation since commit `ac52607` (runs T30 and T33, 15 and 16
  passes). Before it, a quarter of the markers were
  signal wires against the via stacks of the M5 supply straps, and the
  band was 61.7 um tall; 60,907 violations remained after three passes
  (T29). The sign-off's `routing` and `drc` checks on T30, T33 and T34 are
  given in their records. The band still carries about 2,100 horizontal signals across
  every column boundary, so any change that adds cells or wires to it
  should be judged at global route again.
- The top's flat setup on T34's final netlists is -218.2 ps at SS in
  `func`, with 60.3 ns in all, and the sign-off's worst path is the read
  return from a bank pair into a column register (720 endpoints). The last
  reading of the path classes is that of T27's one-pass route (see the
  record of the T27 paths), where the read return (-623.7 ps, 739
  endpoints) fitted in one cycle only with its hops kept off M2 and M3,
  the launch clock's 64 ps lag removed and a faster select tree together,
  and the NAK budget of 13 cycles leaves no spare cycle for a return stage.
  The classes have not been read again since. The top's registers
  arrive a mean 601.0 ps at SS against the partitions' 526.8 to 567.9 ps
  on T34, so core_clk insertion (662.6 ps) and skew (180.5 ps) fail, and
  the eight regional gate outputs lie 54.5 ps apart, over the 40 ps
  allowed (36.3 ps on T33). Hold misses by 47.9 ps at FF in both modes,
  worst from the partitions' `pw_data` into the columns' `write_data`
  registers, and `scan_out[8]` misses output hold in `shift` by 144.5 ps
  at FF. T34's tree was built on P33's views.
- The top's DRC failed on 4 markers of M4.W.3 and 10 of M5.W.3 in T33's
  GDS, read on 287 of its 1,431 windows (T34's result is in its record). Each lies on a net of the clock
  trunk, and the trunk's non-default rule in `flow/clock_trunk.tcl` sets
  twice the minimum width on every layer, an even multiple that these
  rules forbid. The rule should keep the default width with double
  spacing, or take an odd multiple, and be judged at global route and in
  the deck; no run has tried either yet.
- The tree stage adds 5,906 functional and 20 shift hold buffers at the
  top (T34; 5,594 and 21 in T33, 24,092 in T22 before the macro clock fix). Of the endpoints
  short of hold before that repair, 816 are scan hops between bank entry
  registers (-33.1 ps at FF) and 264 are the receive inputs (-115.6 ps at
  SS). The receive inputs count their minimum delay from the clock pin,
  because their capture registers lie inside the partitions where the
  constraints' mean arrival finds none, so each carries about nine hold
  buffers. On the mean that the port budgets use, the top's
  registers arrive about 74 ps after the partitions' registers (T21, from
  T19's clock arrivals). Levelling them 80 ps earlier in T21 tightened
  hold on every ingress and `egr_ready` pin by as much and was reverted.
- The top levels its register groups to one tree target with delay
  buffers at the group roots, rather than trees that are alike. The eight
  bank macro clock pins arrived outside the budget (C1) and now reach
  508.6 to 535.2 ps at SS against the target of 526.7 ps on T23's tree,
  which has not yet been read on a final database. The levelling adds
  delay only to groups below the target, so the top's registers keep a
  mean 46 to 63 ps after each partition's with the target of 240 ps, and
  core_clk skew across both levels is 180.5 ps at SS on T34's final
  netlists (144.3 ps on T33's). The sign-off's own `clocks`
  check passes on T30 and T33, and fails on T34 on the skew of one port
  register of the clock root and the slew of four clock pins at TT.
- The partition's shift constraints need a minimum input delay of about
  -60 ps on `egr_ready`, since the top's earliest arrival there in shift
  mode is 48.7 ps before the partition's mean register arrival at FF
  (T19).
- The bank pair 3 clock gate stood flipped on its row in T26 and T27.
  Commit `86dc1e4` places it in its row's orientation, the tree stage now
  stops on any cell whose supply pins miss the rails, and the sign-off's
  `grid` check passes on T30, T33 and T34, and `lvs` on T30 and T33.
- `make final-bitonto_rrb` finishes since T30, but `make signoff` has not
  been run through the top. On T34 the sign-off's layout, timing, decks,
  logic, `levels` and `goals` checks were run apart (`--only`), the function
  group ran apart on commit `1a4009e`, and the whole run was not. The
  top's views and release 1.0 are open.
- A stream of one-line frames alone replays at no more than 72% of line
  rate, because the replay's fetch and the freeing walker then need more
  descriptor reads than the one a cycle that the descriptor unit returns
  (Specification, Descriptor accesses). The run `one_line_replay` is a
  listed miss at 726 permille. Frames of two lines or more, every frame
  of 64 bytes or more, reach line rate in `frame_mix`.
- The runs of the retry mends each fail on the RTL of `222235d` and pass
  now. `nak_arriving_frame` fails on the old RTL with an underrun that the
  fetch fault of `nak_next_sequence` may cause. The live rate limit's
  change in commit `dc076bb` still has no run that passes now and fails
  without it. The run `live_after_nak` (seed 22) fails with an underrun
  inside the live frame when only that change is undone, but it also fails
  on the current RTL (next item), so it is a listed miss in no run list.
  `stop_at_echo`'s own check fires on the RTL of `222235d` with
  `a_no_overwrite` disabled (`no frame admitted in 300 cycles after the
  link came up again`). `scripts/cdc_reset.sh` now also starts core resets
  right behind a word, and fails without the crossing's one-cycle wait on
  16 of those 40 trials, each with an overcount, which CI checks with
  `tests/cases/cdc_reset_bad/flush_without_wait.patch`.
- After a NAK of the frame after the newest, the rest of the frame still
  arriving goes into the pool alone at the replay's rate, and the next
  frame starts live at once. Ingress then takes up to 31 beats in 36
  cycles, where the testbench allows 29 (`ingress took 30 beats in 36
  cycles` in `live_after_nak`). Interface (Ingress) gives no limit for a
  window across the end of a replay, so either it states the larger count
  or the ingress must hold the first beat of such a frame.
- Since the live limit counts only forwarded beats (commit `dc076bb`), no
  run catches `buffer_sof` stuck at 0 in the ingress's `head_lead`, which
  `two_port_replay` caught before. With `head_lead` tied to 1 in a copy of
  the RTL, all 26 runs of the run lists pass (Verification, The head_lead
  survivor).
- After a rewind to a frame of five lines or fewer, the replay can miss the
  bank slot of the next frame's first read, and the egress then idles in a
  few ready cycles. The run `rewind_rate` is a listed miss. `nak_storm`
  holds the egress to line rate across rewinds during a replay with frames
  of six lines or more, and no run holds ingress to line rate across them.
- The partition's ECO stage takes a second session when the router
  finds a pin without an access point (P26), and the first route step of
  each of its two passes still visits the whole die (about 14 minutes).
- The top's route stage no longer repairs (commit `ba44bb8`). On
  global-route parasitics each buffer that repair inserted made the global
  router rerun its congestion pass over the whole grid, and T23's repair
  ran into the stage's 5-hour time-out. The top's setup and hold repair
  therefore waits for an ECO stage on its routed database, which does not
  exist yet. The partition's `flow/eco.tcl`, run on T30's routed database
  in a scratch folder (run X7), inserted 323 buffers for 264 slew misses
  and then stopped in its setup repair with GRT-0703 (no routing segment
  reaches a pin's position), also without its moves of clock buffers (X8). `flow/route.tcl` still holds the two-corner
  hold repair that only the top used, because a change to it would rerun
  the partition's route stage.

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
| `45c2ab1` | The bank and bank pair assertions wait for a reset held for eight clock edges | The partition's gate-level runs failed from random starts (gatesim 0 of 24), because the registered pair reset can pass a random low level on its first edge; the netlist is unchanged |
| `603c480` | The descriptor unit takes no read on one macro while a read on the other waits behind a NAK read | `lossy_link` failed at both levels from cycle 10,641, where port 0 replayed frame 1506 with the length and byte count of frame 1507, because two descriptor reads finished in one cycle and one was lost. The same loss made its stale-NAK phase miss timeouts and stop on `a_no_overwrite` at 12,985 ns |
| `aab024e` | The egress also holds a probe in the cycle of a rewind | With the fix above, `lossy_link` failed at cycle 11,104, where port 2 sent a probe taken in the NAK's own cycle ahead of the first replayed beat |
| `e5f7ca4` | The ingress admits the next frame of a parity only when the descriptor queue holds room for every earlier write of that parity, queued or still in the ingress | In a variant of `lossy_link` with the stale-NAK phase right after the lossy traffic, a descriptor write of port 2 met a full queue at cycle 7,539, and the replays that followed had wrong lengths and byte counts |
| `ef213fe` | `CATCH_LEAD` is 23 lines instead of 12, so that a replay starts a frame still arriving only with a lead that also covers the 11-cycle hold of the ingress rate limit | `two_port_replay` with seed 1 underran on port 1 at cycle 2,870, beat 22 of frame 1253, which the replay had started with 13 committed lines as ingress began that hold |
| `0156806` | The freeing walker keeps up to three descriptor reads in flight, the replay registers the start flag of the frame after next, and each descriptor write queue has three entries | The `frame_mix` run failed on the RTL of `0389be4`: frames of one to four lines, each followed by a one-line frame, reached 366 to 901 permille of line rate live on port 0, because the walker freed one frame in four cycles and the window then held ingress |
| `6f7b1a1` | The next state of `ing_ready` is the kept module `rrb_port_ready` (its own file since `4618da2`), and `ing_valid` enters the clock unit as a wake input of its own instead of a term of `busy`; the function is unchanged | Logic mapping put the late `ing_valid` at the front of deep cones: -6.2 ps at SS into `ing_ready` in run P26's sign-off and -42.8 ps into the clock unit's settle counter after the tree in run P27 |
| `b91f900` | The replay timeout counts only once the oldest unacknowledged frame's last beat has left egress without abort (Interface, Round trip, window and timeout) | A frame that took longer to leave than the timeout was aborted by every timeout and never delivered. The run `long_frame_timeout` fails on the RTL of `222235d` with 12 timeouts and no frame delivered |
| `dc076bb` | A rewind to the next sequence number keeps the descriptor fetch at that number, the replay ends only with no ingress frame open, and the live rate limit counts forwarded beats only | A NAK naming the next sequence number let the fetch read descriptors of frames not yet admitted, and a replay ended under an open ingress frame. `nak_next_sequence` and `nak_arriving_frame` fail on `222235d` with a frame without `eof` and an underrun inside a frame |
| `b666aa4` | The start flag of the frame behind a one-line rewind target is formed from the state after the rewind | The frame behind started without its lead and ran dry. `one_line_rewind` fails on `222235d` with an underrun inside a frame |
| `5d39701` | A stop in the cycle of the echo that ends link start wins for every sequence pointer | The pointers split, the freeing walker walked stale descriptors and admission never passed again. `stop_at_echo` fails on `222235d` on `a_no_overwrite` |
| `9746eaf` | `timeout_cycles` and the timeout count have 18 bits | The timeout wrapped at 2^17 cycles. `long_timeout` fails on `222235d` with a timeout after 14,479 cycles where 145,535 were due |
| `69a50b7` | The round-trip filter closes in one cycle, so an echo in the next cycle is filtered from the new `rtt` | Two echoes in consecutive cycles were both filtered from the old `rtt`. `echo_pair` fails on `222235d` with `RTT` 25007 where 25163 was due |
| `c7a37c0` | After a rewind no probe leaves before the first replayed beat, also when a short frame's reads have all issued, and a flush keeps a probe held in the skid register | A probe overtook the replay, or was lost. `probe_rewind` fails on `222235d` on both |
| `6631867` | A link-start probe counts as sent when it moves at the pins, with the timestamp that it carried there | The echo of a probe that waited at the pins was ignored, and with a slow MAC the link never came up. `start_probe_wait` fails on `222235d` on both |
| `0b18443` | `REPLAYS` counts a first beat as new once it reaches the next frame not yet started, also after a NAK acknowledged frames never sent | `unsent_nak`, a listed miss until then, fails on `222235d` with `REPLAYS` 76 where 13 were due |
| `78bea0e`, `5100845` | A reset of either side of the receive crossing clears its pointers only behind a request and acknowledge, the words that a core reset clears are counted in `RX_DROPPED`, and the drop count's clear is never shown | `scripts/cdc_reset.sh`, with each synchronizer's delay drawn within the constraints' bound, fails 334 of 520 resets on the crossing of `222235d`: stale words after receive resets, uncounted words after core resets and wrong `RX_DROPPED` values |
| `4ce4151` | The replay timeout's pointer to the next frame to leave steps only on the last beat of the frame that it names. A stop drops a probe held in the egress skid register, where a rewind keeps it. Each partition registers its core reset once more for its logic and clears `ing_ready` from the pin, and the AXI4-Lite handshakes take the cfg and core resets one edge ahead of the logic behind them | On the RTL of `d1ef0e4`, `ack_during_replay_timeout` fails with a timeout that aborts frame 2489 before it has left, `probe_after_stop` with a second probe on the disabled port, `ready_at_core_reset` with a beat taken on the third core edge of a core reset, and `axi_at_resets` with AXI handshakes high after that edge and on the third cfg_clk edge of a cfg reset |
| `0868037` | The register file's checks wait for a core reset held for four edges | The partition's gate-level runs on P34's final netlist failed all 24 runs from random starts, because the register file's reset passes three registers that power up at random; the netlist is unchanged |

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
| `make final-bitonto_rrb` | The top to GDS, with the partition's routed views and layout; `ABSTRACT_SOURCE=9_cts` starts it from the partition's clock-tree views |
| `make global-route-rrb_port global-route-bitonto_rrb` | A level up to global route, with its overflow and slack, to judge a floorplan or placement |
| `make eco-rrb_port` | Timing repair on the routed partition with an incremental route (`flow/eco.tcl`), and its slack in both modes. `make final-rrb_port` runs it while `route_eco` is 1 in `flow/rrb_port.tcl` |
| `make views views-read` | The hand-off views of both levels from their final databases, and a read of them as chip integration would |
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
