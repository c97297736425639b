# Edremit-PB

Edremit-PB is a Reed-Solomon erasure-protected packet buffer for one 400 Gb/s pipe of a core router, in ASAP7 at
1.2 GHz. It stores 1,024 cells of 64 bytes in 64 queues, in four identical hardened partitions of ten 256x64 banks
(eight data banks and two RS(10,8) check banks). Each partition rebuilds the cells of any two failed banks, so the
buffer writes one cell and reads one cell every cycle with two banks failed in every partition. The top strip below
the partitions holds write steering, the queue manager with its head, tail and link tables, four free lists, the
read return and an APB register file.

![Top level routed (run v19eco5, v19 after its two ECO stages; v19eco6 is the same database): four partitions above the 80 um strip, register files along the south edge; the detailed route is clean; ORFS's final routing picture, scaled by scripts/readme_picture.py](doc/images/edremit_pb_routed_small.png)

The same picture at full size: [doc/images/edremit_pb_routed.png](doc/images/edremit_pb_routed.png).
The partition routed (release run 1): [doc/images/pb_partition_routed.png](doc/images/pb_partition_routed.png).
The top placed (f90faff, run v8, 70 um strip): [doc/images/edremit_pb_placed.png](doc/images/edremit_pb_placed.png).

## Status

Nothing is signed off. The top's sign-off is open only on the size check and on levels, and the partition's on
setup and hold. Three sources give the figures below, and each row names its run. p7vt2, v19eco5 and v19eco6
were made with the ECO scripts and settings of 83a9ca0, run from working copies ahead of that commit.

- p7vt2 (runs/part-eco-3.rst) is the partition of record. It is run p7 (runs/part-route-6.rst: release run 1's
  tree with the slew repair after global routing, `flow/scripts/post_grt.tcl`) after the two ECO stages: hold
  repair with delay cells, the one register far from its leaf moved to a nearer leaf, every net rerouted from the
  kept global routes (p7eco), then threshold swaps for setup and hold (p7vt2). Its sign-off passes clocks
  (port-register skew 36.0 ps against 41.65), electrical, ir, drc, lvs and gate-level runs, and misses setup at
  SS by 13.2 ps on 31 endpoints and hold at FF by 4.4 ps on 5 (release run 1: -32.0 ps on 56 and -16.7 ps on
  50). The partition's RTL is frozen at 07a6d6b (one later change, at 1a20d6f, is to simulation-only check
  code).
- v19eco6 is the top of record: run v19eco5 (runs/top-route-9.rst) with p7vt2's layout merged into its GDS.
  v19eco5 is run v19 (runs/top-route-7.rst and runs/top-route-8.rst: the response merge register stage of
  c22f6d4, read latency 12 cycles, flow settings of 8891f29, on release run 1's partition views) after the top's
  two ECO stages: the hold ECO (v19eco3, `make edremit_pb-eco`) put 402 cells ahead of the hold misses and
  rerouted every net from v19's global routes, clean after fifteen iterations (1 h 05 min at 12 threads), and the
  threshold ECO (`make edremit_pb-eco-vt`) swapped 28 cells to their slower flavour without new wiring. Its
  sign-off on p7vt2's views (`signoff run signoff/edremit_pb.toml --record -D top=... -D part=...`) passes slack at
  every corner, routing, drc, lvs, clocks, electrical, ir, gate-level runs, equivalence and the record. What stays
  open: the size check (51,448 cells against at most 48,000, since the merge register stage) and levels.
- Release run 1 (one `make signoff PART_THREADS=14 TOP_THREADS=12` from a clean clone of c41aa30 with build/
  empty, runs/release-1.rst) took both levels to GDS, sign-off, the hand-off views and the own checks in 4 h 8 min.
  `make signoff` now also runs both levels' ECO stages; it has not run since they were added.

`signoff run --release` was not run and no release tag was set, because neither level passes.

In the partition, moving the register tree's last branch buffers to the median of their leaves (p9d,
runs/part-clock-3.rst) took the worst port leaf after the tree from 56.1 to 19.7 ps but made hold at global
routing 12 ps worse, and was stopped there. The bench figures come from `signoff run --only lock,design,bench,coverage,mutants` and pass on every
commit in CI.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write throughput, two failed banks per partition | 100% | 100% | bench `workload`, release run 1 |
| Read throughput, two failed banks per partition | 100% | 100% | bench `workload`, release run 1 |
| Read latency, dequeue accepted to cell out | at most 12 cycles | 12 cycles (11 before the merge register stage) | bench, every commit in CI |
| Partition cells (estimate) | about 26,000 | 16,619 after synthesis at RECON_LANES 8 (25,330 standard cells routed); by unit in doc/plan.rst (Size) | signoff and scripts/figures.sh, release run 1; scripts/size_breakdown.sh (f70db99) |
| Top's own cells (estimate) | about 16,000; sign-off size at most 48,000 (1.5 x 32,000) | v19eco5 (as v19): 55,142 after synthesis, 51,448 without buffers and ties: over the size check's limit since the merge register stage (release run 1: 50,977 and 47,475); 65,376 standard cells placed and routed; the block 121,618 after synthesis (4 x 16,619 + 55,142) against about 120,000 | signoff size, v19eco5; doc/plan.rst (Size) |
| Partition utilization at floorplan | 52% | 56.3% routed, macros included (52.0% at floorplan in runs/part-route-3.rst); die 84.078 x 237.6 um, 19,976.9 um2 within the 19,977 um2 goal | scripts/figures.sh and signoff goals, p7vt2 |
| Top outline | within 119,300 um2 | die 367.902 x 324.270 um (119,299.6 um2), strip 80 um | signoff goals, release run 1 and v19eco5 |
| Channels between partitions | at most 10 um | 5.058 um (8.208 um to the die edges) | scripts/figures.sh, release run 1 and v19eco5 |
| Top global route after the tree | no overflow | v19: 0 after 4 extra rounds, with the placer's density capped over the merge stage's band; release run 1: 0 after 6 | v19, runs/top-route-7.rst; release run 1, runs/top-route-4.rst |
| Top detailed route | no violation | v19eco6 (v19eco5's database): 0 (the hold ECO's route from v19's global routes, clean after 15 iterations, 1 h 05 min at 12 threads; v19 itself: 0 after 14); sign-off routing, drc and lvs clean. Release run 1: 54 after the 16-iteration cap | v19eco3 to v19eco6, runs/top-route-9.rst; v19, runs/top-route-8.rst; runs/release-1.rst |
| Partition sign-off, whole run | SIGNOFF PASS | p7vt2: SIGNOFF OPEN, 27 passed; open slack (run with `--record`; the first run on p7vt2 also failed clocks on its then pending row, since removed, and record). Release run 1: 25 passed; open slack, clocks, electrical | signoff, p7vt2 (runs/part-eco-3.rst); release run 1 |
| Partition DRC, LVS, gate-level runs, equivalence | clean | pass | signoff, p7vt2 and release run 1 |
| Partition sign-off timing, SS setup / FF hold | met | p7vt2: -13.2 ps on 31 endpoints (`mask_2[6]` into `syndrome_nonzero[6]`; the injection registers 22, to -7.6 ps, whose setup the ECO's delay cells took; `wr_data_q` 8) / -4.4 ps on 5 (`wr_data` into `wr_data_q`; SS -3.2 ps on 2). Release run 1: -32.0 ps on 56 / -16.7 ps on 50 | signoff, p7vt2; release run 1 |
| Partition port-register skew | within 41.65 ps | p7vt2: 36.0 ps, none of 1,375 over (the far register moved to a nearer leaf in the ECO). Release run 1: 43.0 ps, 1 over | signoff clocks, p7vt2; release run 1 |
| Partition slew at SS | 320 ps | p7vt2: none over, worst 273.9 ps. Release run 1: 368 ps on 5 pins | signoff electrical, p7vt2; release run 1 |
| Partition static IR drop | 0.5% share of 3% | p7vt2: VDD 0.29%, VSS 0.31% | signoff ir, p7vt2 |
| Partition power | - | 45.8 mW (p7vt2 and release run 1) | signoff power, p7vt2; release run 1 |
| Top sign-off, whole run | SIGNOFF PASS | v19eco6 on p7vt2's views: SIGNOFF OPEN, 27 passed; open size (pending row) and levels (no passing partition run). v19eco5 on release run 1's views: the same. v19: 20 passed, hold open | signoff, v19eco6 and v19eco5 (runs/top-route-9.rst); v19 |
| Top sign-off timing, SS setup / FF hold | met | v19eco6: +6.1 ps (TT +115.9, FF +170.7) / +3.2 ps (TT +12.7, SS +22.8); shift setup +195.3 ps. v19: +8.9 / -16.6 ps on 311 endpoints (`desc_in_data` into `u_desc_west.out_data`). Release run 1: -65.6 / -24.9 ps | signoff slack, v19eco6 (v19eco5 the same); v19; release run 1 |
| Top slew at SS | 320 ps | v19eco6: no pin over, worst 302.2 ps (`u_part2/wr_data[228]`; v19eco5 on release run 1's views: 296.9 ps). Release run 1: 67 pins over | signoff electrical, v19eco6 |
| Top clock slew at TT | 60 ps | v19eco6: 52.6 ps, no pin over (each register file on a clock driver of its own; v19: 49.8 ps). Release run 1: 137.3 ps on 107 pins | signoff clocks, v19eco6 |
| Top port-register skew | within 41.65 ps | v19eco6: 29.6 ps, 0 of 1,617 over (v19: 27.0 ps) | signoff clocks, v19eco6 |
| Top static IR drop | 2.5% | v19eco6: VDD 1.65%, VSS 1.51%. Release run 1: 1.87% and 2.66% | signoff ir, v19eco6 |
| Top power | - | v19eco6: 107.8 mW at TT without the partitions (no partition run judged that GDS in the sense of the levels check; runs/signoff.csv records this figure); release run 1: 289.2 mW with the four partitions (4 x 45.76 mW) counted | signoff power, v19eco6; release run 1 |
| Top equivalence, RTL match, structure, crossings, gate-level runs | pass | pass | signoff, v19eco6 |
| Flat timing, func SS setup / FF hold | met | v19eco6 with p7vt2: -6.6 ps (36 endpoints: inside the partitions -6.6 ps, the top's own paths -3.7 ps on the flow's extraction; into the partitions at least +5.4, out of them at least +140.0) / +1.7 ps (into `u_part1`); shift setup +185.5 ps, shift hold +1.7 ps. v19eco5 with release run 1's partition: -23.2 / +0.3 ps. v19: -23.2 / -9.4 ps. Release run 1: -59.2 / -24.9 ps | make flat on v19eco6 (runs/flat-excerpt-v19eco6.rst); v19eco5 (runs/flat-excerpt-v19eco5.rst); v19; release run 1 |
| Hand-off SDC against the flow's SDC | same slack | same worst slack, TNS and count in every group, mode and corner at both levels | make views, release run 1 |
| Mutants, both levels | signoff bars | pass | signoff mutants, release run 1 |
| Coverage, both levels | 90% lines and branches | top 100% and 99.5% (the `else` of a simulation-only reset check in the read return is never reached), partition 100% and 100% | signoff coverage, CI |
| SLVT share per level | at most 35% | 0% (LVT and RVT only) | scripts/figures.sh, p7vt2 and v19eco5 |
| Scan shift, four-state run | pass | every chain shifts (partition p7vt2: 6 chains, 540 shifts; top v19eco5: 40 chains, 25,655 scan flops, 981 shifts); no unknown control output after both resets (v19eco5's netlists) | tests/scan/run.sh, tests/xprop/run.sh, p7vt2 and v19eco5 |

What is closed: the specification (doc/), the reference model and its vectors, the two Murphi models (make model),
the RTL of both levels, the self-checking bench with its twelve runs and coverage in CI, the partition's own bench
from its ports (tb/pb_partition_tb.sv, an extra bench in signoff/pb_partition.toml), both levels' flows to GDS from
one `make signoff`, the top's clock tree in branches balanced to the partitions' insertion delay, the write
broadcast and merge chain placed and buffered by script, the bump plan and grid, an ECO stage on a routed database
at both levels (make pb_partition-eco, make edremit_pb-eco; runs/part-eco-1.rst, runs/part-eco-2.rst) and the
threshold ECO at both levels (make pb_partition-eco-vt, make edremit_pb-eco-vt), all run by `make signoff`
(runs/top-route-9.rst, runs/part-eco-3.rst), the
top's sign-off timing at every corner (v19eco5 and v19eco6), the port
budget revision (doc/budget_revision.rst, runs/budget-revision-1.csv), RTL freeze at 07a6d6b, the planned sizes by
unit (doc/plan.rst, Size), the hand-off set with plain SDC by mode and corner (make views), make flat with its
excerpt (runs/flat-excerpt.rst), and the CI below.

What is open, by class (every open sign-off item is listed in signoff/pending with its figure):

- Size at the top: 51,448 cells against the size check's 48,000 since the merge register stage (design review
  C17); listed in signoff/pending.
- Flat timing (v19eco6 with p7vt2, runs/flat-excerpt-v19eco6.rst): hold meets in func and shift at SS and FF,
  and shift setup meets. Func setup at SS misses by 6.6 ps inside the partitions (the partition's own misses) and
  by 3.7 ps on the top's own paths, which the top's sign-off passes on its own extraction (+6.1 ps); every path
  into the partitions meets (at least +5.4 ps). The flat run reads the flow's SPEF, and sign-off's extraction
  does not name the nets as the flow's netlist does (5,579 drivers unmatched), so the flat run could not read
  it. The partition's Liberty view reads hold into the partition 10 to 17 ps better than the flat run does
  (three pins read on release run 1's views, runs/top-route-9.rst), so the threshold ECO keeps 20 ps of hold at
  the partitions' pins.
- Timing in the partition (p7vt2): setup -13.2 ps at SS on 31 endpoints and hold -4.4 ps at FF on 5. The worst
  setup path starts at `mask_2` on the late clock leaves of design review C18; the injection registers (22
  endpoints, to -7.6 ps) lost their setup to the ECO's delay cells, which were placed where the session saw 25 ps
  of room, less than a delay cell costs at SS; `wr_data_q` has 8 setup and the 5 hold misses, on early and late
  leaves. Five attempts missed: the register move (runs/part-route-5.rst), the timing ECO p5eco2
  (runs/part-eco-2.rst), the clock leaves judged again on global routing (runs/part-clock-1.rst), the branch
  buffers moved to their leaves (p9d, runs/part-clock-3.rst) and the ECO chain (runs/part-eco-3.rst). The
  port-register skew and the slew pins of release run 1 are closed in p7vt2.
- Hand-off: the top's Liberty model (edremit_pb_slow.lib of release run 1) gives `clk` a max_clock_tree_path
  below its min_clock_tree_path (246.2 against 463.0 ps, rising, at SS; also at TT and FF). The maximum is
  taken at a partition's `clk` pin and leaves out the insertion inside the partition's model (v19 at SS: 271.4 ps
  in the top plus 359.3 ps inside, by `report_clock_latency -include_internal_latency`). doc/integration.rst
  tells the chip team to take the clock arrival from the sign-off figures or add the partition's own part.
- Hand-off set of the pair of record: p7vt2's LEF, Liberty and netlist were written (`make pb_partition-views`),
  but `make views` (both levels' sets with SDC and the top's own Liberty) was last run in release run 1.
- Release: `signoff run --release` and the v1.0 tag wait for a run in which both levels pass.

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

Own checks beside sign-off, all run by `make own-checks` inside `make signoff` (release run 1):
`tests/scan/run.sh LEVEL ODB` traces and shifts every scan chain (partition: 6 chains, 540 shifts; top with the
partitions: 24,066 scan flops on 40 chains, the longest 812 flops, 876 shifts, and the top's 16 flops without scan,
the ten pb_sync stages and the six reset synchronizer stages, are off the chains as the plan states; both pass).
`tests/xprop/run.sh` runs both synthesized levels from unknown state in Icarus (pass: no unknown control output in
2,395 clk and 194 pclk cycles after both resets at their five-cycle minimum). `make flat` times both levels'
netlists and SPEF flat in func and shift at SS and FF (fails, figures above). `scripts/figures.sh` gives
utilization, SLVT share, channels and clock arrivals (pass: the partitions' clk pins within 3.0 ps of each other,
the top's registers at 544.4 ps).

## Hand-off views

`make views` writes both levels' sets into build/handoff/LEVEL, from the final databases (PART_VARIANT,
TOP_VARIANT, with the partition views in PART_VIEWS). Release run 1 made both sets from its own databases, and
the hand-off SDC timed the same as the flow's SDC in every group, mode and corner at both levels (72 and 84
group rows). They are the views of a design that is not signed off.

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
PART_ECO_SOURCE or TOP_ECO_SOURCE), `make edremit_pb-eco-vt` (threshold swaps for the last hold misses, from
TOP_VT_SOURCE and its sign-off extraction TOP_VT_SIGNOFF),
`make own-checks` and `make signoff` (every level from a clean checkout, then sign-off, the hand-off views and the
own checks; `make signoff PART_THREADS=14 TOP_THREADS=12` took 4 h 8 min on this machine's 15 cores in release
run 1, of which the top's detailed route took 1 h 58 min; the top's two ECO stages, added since, take about 1 h 20
min more at 12 threads, mostly the hold ECO's detailed route). `signoff run --release` is run by hand once both levels pass.
`build/` holds every result and may be a link.
