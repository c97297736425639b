# Edremit-PB

Edremit-PB is a Reed-Solomon erasure-protected packet buffer for one 400 Gb/s pipe of a core router, in ASAP7 at
1.2 GHz. It stores 1,024 cells of 64 bytes in 64 queues, in four identical hardened partitions of ten 256x64 banks
(eight data banks and two RS(10,8) check banks). Each partition rebuilds the cells of any two failed banks, so the
buffer writes one cell and reads one cell every cycle with two banks failed in every partition. The top strip below
the partitions holds write steering, the queue manager with its head, tail and link tables, four free lists, the
read return and an APB register file.

![Top level routed (run v12, 84df570): four partitions above the 80 um strip, register files along the south edge; picture from ORFS's final report](doc/images/edremit_pb_routed.png)

The top placed (f90faff, run v8, 70 um strip): [doc/images/edremit_pb_placed.png](doc/images/edremit_pb_placed.png).
The partition alone, placed (04b25eb): [doc/images/pb_partition_placed.png](doc/images/pb_partition_placed.png).

## Status

Both levels are taken through the whole flow to GDS: the partition's base run (p4, rebuilt at 84df570 with the
same 25,577 cells), its rebuild with the revised port budgets (p5, 07a6d6b), and the top's run v12 (84df570,
80 um strip, on p4's views), which routes with no violation. Nothing is signed off. The RTL is frozen at
07a6d6b: the flat run and the sign-off reports call for no RTL change, only physical repair (below). Each figure names its run (runs/) and commit. The bench figures come from `signoff run --only
lock,design,bench,coverage,mutants` at c7529c3 and pass again on every later commit in CI.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write throughput, two failed banks per partition | 100% | 100% | bench `workload` |
| Read throughput, two failed banks per partition | 100% | 100% | bench `workload` |
| Read latency, dequeue accepted to cell out | at most 12 cycles | 11 cycles | bench, every run |
| Partition cells (estimate) | about 26,000 | 16,619 after synthesis at RECON_LANES 8 (25,577 routed) | runs/part-route-3.rst (p4, a34a4b4) |
| Top's own cells (estimate) | about 16,000 | 50,983 after synthesis (signoff size) | signoff logic on v12 (84df570) |
| Partition utilization at floorplan | 52% | 52.0% (56.4% routed, die 84.078 x 237.6 um) | runs/part-route-3.rst, scripts/figures.sh on base (84df570) |
| Top outline | - | die 367.902 x 324.270 um (119,299.6 um2), strip 80 um | runs/top-route-2.rst (v12) |
| Channels between partitions | at most 10 um | 5.058 um (8.208 um to the die edges) | runs/top-route-2.rst (v12) |
| Top global route after the tree | no overflow | 0 after 8 extra rounds (70 um strip: 46 in v11) | runs/top-route-2.rst (v11, v12) |
| Top detailed route | no violation | 0 after 68 min at 14 threads; sign-off routing, antenna, placement, grid, macros, DRC and LVS pass | runs/top-route-2.rst (v12) |
| Partition sign-off, whole run | SIGNOFF PASS | 24 of 28 checks pass (p5); open slack, electrical, clocks, record | signoff, runs/part-route-4.rst (p5, 07a6d6b) |
| Partition DRC, LVS, gate-level runs, equivalence | clean | pass | signoff, runs/part-route-4.rst (p5) |
| Partition sign-off timing, SS setup / FF hold | met | -32.0 ps (56 endpoints) / -16.7 ps (50 endpoints), all on `wr_data`; p4 -74.3 / -16.4 ps; p4 after the ECO (p4eco2) -77.1 / -11.0 ps | signoff, runs/part-route-4.rst, runs/part-eco-1.rst |
| Partition port-register skew | within 41.65 ps | 43.0 ps, 1 of 1,375 over (p5); p4 37.7 ps | signoff clocks, runs/part-route-4.rst |
| Partition slew at SS | 320 ps | 368 ps on 5 pins (p5); p4 327.5 ps on 1; p4eco2 passes | signoff electrical, runs/part-route-4.rst, runs/part-eco-1.rst |
| Partition static IR drop | 0.5% share of 3% | pass (p5); 0.31% (p4) | signoff ir, runs/part-route-4.rst |
| Top sign-off timing, SS setup / FF hold | met | -178.0 ps (3,682 endpoints, read-return merge chain) / -15.4 ps (21 endpoints, scan shift); after the ECO (v12eco) -230.5 ps (1,950 endpoints) / -32.2 ps | signoff, runs/top-route-2.rst (v12, v12eco) |
| Top slew at SS | 320 ps | 815 pins over, worst 1.671 ns on the write broadcast into `u_part3` | signoff electrical, runs/top-route-2.rst (v12) |
| Top port-register skew | within 41.7 ps | 93.1 ps (`u_read_return.rd_data`, 12 of 1,613 over) | signoff clocks, runs/top-route-2.rst (v12) |
| Top static IR drop | 2.5% | VDD 4.54%, VSS 8.68% (strip south edge) | signoff ir, runs/top-route-2.rst (v12) |
| Top power | - | 107.4 mW at TT | signoff power, v12 |
| Top equivalence, RTL match, structure, crossings | pass | pass | signoff logic on v12 (84df570) |
| Flat timing, func SS setup / FF hold | met | -282.4 ps (into `u_part3`, 3,721 endpoints) / -17.7 ps (into `u_part2`, 86 endpoints); shift SS setup +204.6 ps | scripts/flat_timing.sh, runs/top-route-2.rst (v12 with base) |
| Mutants, both levels | signoff bars | pass (partition 29 of 30 and 20 of 20, top 27 of 30 and 19 of 20) | signoff mutants, CI |
| Coverage, both levels | 90% lines and branches | top 100% and 99.5% (the `else` of a simulation-only reset check in the read return is never reached), partition 100% and 100% | signoff coverage, CI |
| SLVT share per level | at most 35% | 0% (LVT and RVT only) | flow settings, scripts/figures.sh on base (84df570) |
| Partition gate-level runs, synthesized and final netlists | pass | pass from random and all-ones starts | signoff gatesim (e4302c9 netlist) |
| Top DRC, LVS | pass | pass (the deck on 245 of 1,221 windows, as sign-off draws them; the partitions traced to their pins) | signoff drc, lvs on v12 (84df570) |
| Top gate-level runs | pass | synthesized netlist: all 12 runs from every start; final netlist: 36 of 48 pass, every run from seed 3 stops at 1 ns on the partition's read-and-write assertion while `rst_n` is still low (listed miss, not traced yet) | signoff gatesim on v12 (84df570) |

What is closed: the specification (doc/), the reference model and its vectors, the two Murphi models (make model),
the RTL of both levels, the self-checking bench with its twelve runs and coverage in CI, the partition flow to GDS
with its hand-off views (make pb_partition-views, one corner a session, which also writes the port registers' mean
clock arrival for the top's tree), the top flow to GDS with an 80 um strip (global and detailed routing without
overflow or violation), the top's clock tree in branches balanced to the partitions' insertion delay, an ECO stage
on a routed database at both levels (make pb_partition-eco, make edremit_pb-eco; runs/part-eco-1.rst), the first
flat run with extracted parasitics of both levels, the port budget revision from it (doc/budget_revision.rst,
runs/budget-revision-1.csv; the new set is in constraints/pb_partition.sdc and signoff/pb_partition.toml), the
partition rebuilt with that set (p5, runs/part-route-4.rst), RTL freeze at 07a6d6b, and the CI below.

What is open, by class (every open sign-off item is listed in signoff/pending with its figure):

- Timing at the top: the read-return merge chain from the partitions' `rsp_data` (-178 ps at SS), the write
  broadcast into the far partitions, whose nets run about 350 um from one buffer on low metal (slew up to 1.67 ns),
  and scan-shift hold in the queue manager (-15.4 ps at FF). The ECO on v12 (v12eco) read -10.8 ps setup and
  +5.1 ps hold in its own session before routing. Routed afresh, it signed off at -230.5 ps setup with half the
  failing endpoints and half the TNS, -32.2 ps hold, and 421 slew pins (worst 1.1 ns). v12 stays the reference
  (runs/top-route-2.rst). The broadcast wires need upper layers.
- Timing in the partition: `wr_data` into `wr_data_q` (p5: -32.0 ps at SS, -16.7 ps at FF), where the 550 ps
  budget leaves 283 ps inside, and the port buffer and a hold buffer sit on the path; the revision kept this
  maximum, since the top presents 785 ps. Five pins over the slew limit in p5.
- Clocks: the top's port-register skew (93 ps at `u_read_return.rd_data`), and the partition's (p5: 43.0 ps at
  `u_desc_stage.out_data[56]`, against 41.65).
- Power: the top's static drop at the strip's south edge (VSS 8.7%, VDD 4.5%, against 2.5%).
- Function at the top: the gate-level bench on the final netlist from seed 3 (the partition's read-and-write
  assertion fires in the first nanosecond, while the reset is held).
- A top run on p5's views (v12 used p4's).

Mutant survivors, each with the reason no bench check catches it: at the top, the ingress start-field enable
(only read with the valid), `rd_end` in the reset branch of the read port register (the field is free while
`rd_valid` is 0), free list 3's register file write enable (it writes only a slot that is free and rewritten
before use) and u_part0's reset register (its stray response is dropped by the read return, which is still in
reset); in the partition, `out_valid` of the descriptor stage inverted (the mutant sits in all four copies, whose
inversions cancel at the top's port). The APB reset synchronizer's second stage in the clk domain stuck at 1 is
now caught by the `both_reset` run, which holds both resets low while a settings transfer is in flight, but only
at its tightest timing (write, `presetn` and `rst_n` within about 2 ns).

Own checks beside sign-off: `tests/scan/run.sh LEVEL ODB` traces and shifts every scan chain (passes on the
routed partition, base run: six chains, 540 shifts; passes on the routed top v12 with the base partition: 24,066
scan flops on 40 chains, the longest 812 flops, 876 shifts, and the top's 16 flops without scan, the ten pb_sync
stages and the six reset synchronizer stages, are off the chains as the plan states), `tests/xprop/run.sh` runs both synthesized levels from
unknown state in Icarus (passes on the synthesized netlists of v12 and p5, the frozen RTL: no unknown control
output in 2,395 clk and 194 pclk cycles after both resets at their five-cycle minimum), `scripts/flat_timing.sh` (run on v12 with the base
partition, runs/top-route-2.rst) and `scripts/figures.sh` (utilization, SLVT share, channels and clock arrivals,
runs/top-route-2.rst).

## Layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog: pkg (sizes), part (partition), top, wrap (SRAM, clock gate and synchronizer wrappers), macro (behavioural models of the three macros) |
| tb/ | self-checking top-level bench (Verilator), twelve runs |
| model/ | Python reference model, vector generator, Murphi models |
| tests/ | unit tests (tests/unit), model tests (tests/model), vectors (tests/cases), scan shift (tests/scan), four-state run (tests/xprop) |
| constraints/ | SDC of both levels, func and shift modes in one file each |
| flow/ | ORFS configurations and own Tcl hooks by level |
| scripts/ | floorplan and scan check, flat timing, figures |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | plan, interface specification, integration notes, design review table |
| runs/ | run table and run records |

## Build and test

The project needs OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow), Yosys with read_slang, Verilator,
OpenROAD, KLayout, Python 3 with pytest, rumur (Debian package) for `make model`, and the installed `signoff`
command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make test

It takes about 10 minutes on this machine (a34a4b4; 9 minutes at f790ed8 with flow runs beside it). It runs the reference model's self-check and pytest, the unit
tests, `signoff run --only lock,design,bench,coverage` and `--only mutants` at both levels, and beside them the
partition flow through global placement with the floorplan and scan check and `signoff run --early` on the placed
partition, and the top's synthesis with `signoff run --early` on its netlist.
Other targets: `make model` (Murphi, outside CI), `make pb_partition-final`, `make pb_partition-views` (LEF,
netlist and Liberty for slow, typ and fast, each corner in a session of its own; GDS, SPEF and SDC are the
flow's 6_final files), `make pb_partition-port-slack`, `make edremit_pb-grt` (global route alone),
`make edremit_pb-final`, `make edremit_pb-congestion`, `make edremit_pb-bumps`, `make pb_partition-eco` and
`make edremit_pb-eco` (a timing ECO on a routed variant into a new one: PART_VARIANT or TOP_VARIANT, with
PART_ECO_SOURCE or TOP_ECO_SOURCE),
`make own-checks` and `make signoff` (every level from a clean checkout, then sign-off and the own checks).
`build/` holds every result and may be a link.
