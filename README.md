# Edremit-PB

Edremit-PB is a Reed-Solomon erasure-protected packet buffer for one 400 Gb/s pipe of a core router, in ASAP7 at
1.2 GHz. It stores 1,024 cells of 64 bytes in 64 queues, in four identical hardened partitions of ten 256x64 banks
(eight data banks and two RS(10,8) check banks). Each partition rebuilds the cells of any two failed banks, so the
buffer writes one cell and reads one cell every cycle with two banks failed in every partition. The top strip below
the partitions holds write steering, the queue manager with its head, tail and link tables, four free lists, the
read return and an APB register file.

![Top level routed (run v12, 84df570): four partitions above the 80 um strip, register files along the south edge; ORFS's final routing picture, scaled by scripts/readme_picture.py](doc/images/edremit_pb_routed_small.png)

The same picture at full size: [doc/images/edremit_pb_routed.png](doc/images/edremit_pb_routed.png).

The top placed (f90faff, run v8, 70 um strip): [doc/images/edremit_pb_placed.png](doc/images/edremit_pb_placed.png).
The partition alone, placed (04b25eb): [doc/images/pb_partition_placed.png](doc/images/pb_partition_placed.png).

## Status

Nothing is signed off. Both levels are taken through the whole flow to GDS. The partition of record is p5
(07a6d6b, revised budgets), with its timing ECO p5eco2 (runs/part-eco-2.rst). The top's last routed
runs are v12 (84df570, on p4's views) and v14b (36dafac, on p5's views, runs/top-route-4.rst). v14b carries the
write broadcast as a west-to-east chain of repeaters (flow/edremit_pb/buses.tcl), the merge chain beside the
partition pins, scaled wire estimates, the new bump plan and grid, and timing-driven global routing. Figures
below name their run and commit. The RTL is frozen at 07a6d6b (the one later RTL change, at 1a20d6f, is to
simulation-only check code). The bench figures come from `signoff run --only lock,design,bench,coverage,mutants`
and pass on every commit in CI. Release 1.0 (one `make signoff` from a clean checkout) has not been run yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write throughput, two failed banks per partition | 100% | 100% | bench `workload` |
| Read throughput, two failed banks per partition | 100% | 100% | bench `workload` |
| Read latency, dequeue accepted to cell out | at most 12 cycles | 11 cycles | bench, every run |
| Partition cells (estimate) | about 26,000 | 16,619 after synthesis at RECON_LANES 8 (25,577 routed); by unit in doc/plan.rst (Size) | runs/part-route-3.rst (p4, a34a4b4), scripts/size_breakdown.sh (f70db99) |
| Top's own cells (estimate) | about 16,000 | 50,983 after synthesis (signoff size); the block 117,459 against about 120,000 | signoff logic on v12 (84df570), doc/plan.rst (Size) |
| Partition utilization at floorplan | 52% | 52.0% (56.4% routed, die 84.078 x 237.6 um) | runs/part-route-3.rst, scripts/figures.sh on base (84df570) |
| Top outline | - | die 367.902 x 324.270 um (119,299.6 um2), strip 80 um | runs/top-route-2.rst (v12) |
| Channels between partitions | at most 10 um | 5.058 um (8.208 um to the die edges) | runs/top-route-2.rst (v12) |
| Top global route after the tree | no overflow | 0 after 8 extra rounds (70 um strip: 46 in v11) | runs/top-route-2.rst (v11, v12) |
| Top detailed route | no violation | 0 after 68 min at 14 threads; sign-off routing, antenna, placement, grid, macros, DRC and LVS pass | runs/top-route-2.rst (v12) |
| Partition sign-off, whole run | SIGNOFF PASS | 24 of 28 checks pass (p5); open slack, electrical, clocks, record | signoff, runs/part-route-4.rst (p5, 07a6d6b) |
| Partition DRC, LVS, gate-level runs, equivalence | clean | pass | signoff, runs/part-route-4.rst (p5) |
| Partition sign-off timing, SS setup / FF hold | met | -32.0 ps (56 endpoints) / -16.7 ps (50 endpoints), all on `wr_data` (p5); the ECO p5eco2 -20.4 ps (28) / -17.2 ps (62), not kept since hold and skew got worse; p4 -74.3 / -16.4 ps | signoff, runs/part-route-4.rst, runs/part-eco-2.rst (8cd698b) |
| Partition port-register skew | within 41.65 ps | 43.0 ps, 1 of 1,375 over (p5); p5eco2 44.0 ps; p4 37.7 ps | signoff clocks, runs/part-route-4.rst, runs/part-eco-2.rst |
| Partition slew at SS | 320 ps | 368 ps on 5 pins (p5); p5eco2 350 ps on 3; p4eco2 passes | signoff electrical, runs/part-route-4.rst, runs/part-eco-2.rst |
| Partition static IR drop | 0.5% share of 3% | pass (p5); 0.31% (p4) | signoff ir, runs/part-route-4.rst |
| Top sign-off timing, SS setup / FF hold | met | -178.0 ps (3,682 endpoints, read-return merge chain) / -15.4 ps (21 endpoints, scan shift); after the ECO (v12eco) -230.5 ps (1,950 endpoints) / -32.2 ps | signoff, runs/top-route-2.rst (v12, v12eco) |
| Top slew at SS | 320 ps | 815 pins over, worst 1.671 ns on the write broadcast into `u_part3` | signoff electrical, runs/top-route-2.rst (v12) |
| Top port-register skew | within 41.7 ps | 93.1 ps (`u_read_return.rd_data`, 12 of 1,613 over) | signoff clocks, runs/top-route-2.rst (v12) |
| Top static IR drop | 2.5% | VDD 4.54%, VSS 8.68% (strip south edge, v12); new bump plan and grid estimated at 1.46% and 1.91% on v12's placement and power, not yet signed off | signoff ir, runs/top-route-2.rst (v12), runs/top-ir-1.rst (d9779c9) |
| Top power | - | 107.4 mW at TT | signoff power, v12 |
| Top equivalence, RTL match, structure, crossings | pass | pass | signoff logic on v12 (84df570) |
| Flat timing, func SS setup / FF hold | met | -282.4 ps (into `u_part3`, 3,721 endpoints) / -17.7 ps (into `u_part2`, 86 endpoints); shift SS setup +204.6 ps | scripts/flat_timing.sh, runs/top-route-2.rst (v12 with base) |
| Top global route with the designed buses | no overflow | 0 after 6 extra rounds with the broadcast as a chain (v14b; its detailed route stopped at 54 violations after 17 iterations); setup -20.7 ps and 43 slew pins in ORFS's report after it (v14: -246.0 ps, 81 pins, before timing-driven routing); v13 to v13c did not converge | runs/top-route-4.rst (36dafac), runs/top-route-3.rst |
| Hand-off SDC against the flow's SDC | same slack | same worst slack, TNS and count in every group, mode and corner (p5, v12) | runs/handoff-sdc-1.rst (5ae1093) |
| Mutants, both levels | signoff bars | pass (partition 30 of 30 and 20 of 20 with its own bench in a trial run, 29 of 30 by the top's bench alone; top 27 of 30 and 19 of 20) | signoff mutants at f70db99, CI |
| Coverage, both levels | 90% lines and branches | top 100% and 99.5% (the `else` of a simulation-only reset check in the read return is never reached), partition 100% and 100% | signoff coverage, CI |
| SLVT share per level | at most 35% | 0% (LVT and RVT only) | flow settings, scripts/figures.sh on base (84df570) |
| Partition gate-level runs, synthesized and final netlists | pass | pass from random and all-ones starts | signoff gatesim (e4302c9 netlist) |
| Top DRC, LVS | pass | pass (the deck on 245 of 1,221 windows, as sign-off draws them; the partitions traced to their pins) | signoff drc, lvs on v12 (84df570) |
| Top gate-level runs | pass | all 24 runs from every start on the synthesized and final netlists; the seed-3 failure was the partition assertion's power-up guard, fixed in simulation-only code | signoff gatesim on v12 at 1a20d6f, runs/top-gatesim-1.rst |

What is closed: the specification (doc/), the reference model and its vectors, the two Murphi models (make model),
the RTL of both levels, the self-checking bench with its twelve runs and coverage in CI, the partition's own bench
from its ports (tb/pb_partition_tb.sv, an extra bench in signoff/pb_partition.toml), the partition flow to GDS
with its hand-off views, the top flow to GDS with an 80 um strip, the top's clock tree in branches balanced to the
partitions' insertion delay, an ECO stage on a routed database at both levels (make pb_partition-eco,
make edremit_pb-eco; runs/part-eco-1.rst), the first flat run with extracted parasitics of both levels, the port
budget revision from it (doc/budget_revision.rst, runs/budget-revision-1.csv), the partition rebuilt with that
set (p5, runs/part-route-4.rst), RTL freeze at 07a6d6b, the planned sizes by unit (doc/plan.rst, Size), the
hand-off set with plain SDC by mode and corner (make views, runs/handoff-sdc-1.rst), make flat with its
excerpt (runs/flat-excerpt.rst), and the CI below.

What is open, by class (every open sign-off item is listed in signoff/pending with its figure):

- Timing at the top: v12 missed by 178 ps on the read-return merge chain, with write broadcast edges up to
  1.67 ns. Both buses are now placed and buffered by script (flow/edremit_pb/buses.tcl), the broadcast as a
  west-to-east chain beside its ingress feed, and global routing takes the critical nets first and by
  resistance. v14b reads -20.7 ps and 43 slew pins after global routing, but its detailed route crawled to 54
  violations after 17 iterations and was stopped, so it has no sign-off yet (runs/top-route-4.rst). Scan-shift
  hold in the queue manager (-15.4 ps at FF in v12) has not been looked at again.
- Timing in the partition: `wr_data` into `wr_data_q` (p5: -32.0 ps at SS, -16.7 ps at FF). The setup and hold
  misses are on different registers, on early and late clock leaves. The ECO p5eco2 repairs setup but cannot
  fit the late leaves' hold window within its margin (runs/part-eco-2.rst); the clock side is the open fix.
- Clocks: the top's port-register skew (93 ps at `u_read_return.rd_data`), and the partition's (p5: 43.0 ps at
  `u_desc_stage.out_data[56]`, against 41.65).
- Power: the top's static drop at the strip's south edge (v12: VSS 8.7%, VDD 4.5%, against 2.5%); the new grid's
  estimate passes, but it has not been signed off on a routed top.
- Integration: a routed top on p5's views, and flat timing on that pair. The partition's timing model reads up to
  208 ps more slack on `wr_data` than flat timing does (doc/budget_revision.rst).
- Record: runs/signoff.csv at the first whole passing run.

Mutant survivors at the top (signoff mutants at f70db99), each with the reason no bench check catches it. The
ingress start-field enable stuck at 1 makes `ing_start` load `wr_start` in every cycle, but the field is read only
with `ing_valid`. `rd_end` inverted, in the branch of the read port register that clears `rd_valid` as the
synchronized reset arrives, changes the field only while `rd_valid` is 0, and the specification gives it no value
there. Free list 3's register file write enable stuck at 1 writes only the slot at the write index, which holds no
free entry and is written again before it is fetched. u_part0's reset register stuck at 1 lets reads in flight
finish during the reset, and the read return, still in reset, drops those responses. In the partition, `out_valid`
of the descriptor stage inverted is caught at the first edge by the partition's own bench. The top's bench cannot
catch it, because the mutant sits in all four copies, whose inversions cancel at the top's port, and a bench may
not reach inside the design. The APB reset synchronizer's second stage in the clk domain stuck at 1 is caught by
the `both_reset` run, but only at its tightest timing (write, `presetn` and `rst_n` within about 2 ns).

Own checks beside sign-off: `tests/scan/run.sh LEVEL ODB` traces and shifts every scan chain (passes on the
routed partition, base run: six chains, 540 shifts; passes on the routed top v12 with the base partition: 24,066
scan flops on 40 chains, the longest 812 flops, 876 shifts, and the top's 16 flops without scan, the ten pb_sync
stages and the six reset synchronizer stages, are off the chains as the plan states), `tests/xprop/run.sh` runs both synthesized levels from
unknown state in Icarus (passes on the synthesized netlists of v12 and p5, the frozen RTL: no unknown control
output in 2,395 clk and 194 pclk cycles after both resets at their five-cycle minimum), `scripts/flat_timing.sh` (run on v12 with the base
partition, runs/top-route-2.rst) and `scripts/figures.sh` (utilization, SLVT share, channels and clock arrivals,
runs/top-route-2.rst).

## Hand-off views

`make views` writes both levels' sets into build/handoff/LEVEL, from the final databases (PART_VARIANT,
TOP_VARIANT, with the partition views in PART_VIEWS). The set made at 5ae1093 was the p5 partition and the v12
top, which ran on base's views, so it is a demonstration, not a release.

| View | Target | pb_partition | edremit_pb | Source |
|---|---|---|---|---|
| LEF abstract | `pb_partition-views`, `edremit_pb-views-handoff` | `pb_partition.lef` | `edremit_pb.lef` | the slow session on `6_final.odb` |
| Liberty timing model | same | `pb_partition_{slow,typ,fast}.lib` | `edremit_pb_{slow,typ,fast}.lib` | one corner a session, no driving cell on the clock ports |
| Netlist | `pb_partition-handoff`, `edremit_pb-handoff` | `pb_partition.v` | `edremit_pb.v` | ORFS `6_final.v` |
| SPEF | same | `pb_partition_{slow,typ,fast}.spef` | `edremit_pb_{slow,typ,fast}.spef` | ORFS `6_final.spef`, one set of extraction rules |
| GDS | same | `pb_partition.gds` | `edremit_pb.gds` | ORFS `6_final.gds`, the top's with the partitions merged |
| SDC | `pb_partition-handoff-sdc`, `edremit_pb-handoff-sdc` | `pb_partition_{func,shift}_{slow,typ,fast}.sdc` | `edremit_pb_{func,shift}_{slow,typ,fast}.sdc` | `write_sdc` on the final database, checked by `scripts/handoff_sdc_check.py` |

The SDC is written for each corner as well as each mode, because the port budgets count from the register nearest
the mean clock arrival, and that register differs by corner.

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
