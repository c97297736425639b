# Edremit-PB

Edremit-PB is a Reed-Solomon erasure-protected packet buffer for one 400 Gb/s pipe of a core router, in ASAP7 at
1.2 GHz. It stores 1,024 cells of 64 bytes in 64 queues, in four identical hardened partitions of ten 256x64 banks
(eight data banks and two RS(10,8) check banks). Each partition rebuilds the cells of any two failed banks, so the
buffer writes one cell and reads one cell every cycle with two banks failed in every partition. The top strip below
the partitions holds write steering, the queue manager with its head, tail and link tables, four free lists, the
read return and an APB register file.

![Top level placed (f90faff, run v8): four partitions above the 70 um strip, register files along the south edge](doc/images/edremit_pb_placed.png)

The partition alone, placed (04b25eb): [doc/images/pb_partition_placed.png](doc/images/pb_partition_placed.png).

## Status

The partition is taken through the whole flow to GDS and sign-off (run p4 at a34a4b4 is its base run), and the
top through placement, its clock tree and into global routing. Nothing is signed off. Each figure names its run (runs/) and commit. The bench figures
come from `signoff run --only lock,design,bench,coverage,mutants` at c7529c3 and pass again on every later commit
in CI.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write throughput, two failed banks per partition | 100% | 100% | bench `workload` |
| Read throughput, two failed banks per partition | 100% | 100% | bench `workload` |
| Read latency, dequeue accepted to cell out | at most 12 cycles | 11 cycles | bench, every run |
| Partition cells (estimate) | about 26,000 | 16,619 after synthesis at RECON_LANES 8 (25,577 routed) | runs/part-route-3.rst (p4, a34a4b4) |
| Top's own cells (estimate) | about 16,000 | 44,515 after synthesis | runs/top-route-1.rst (v8, f90faff) |
| Partition utilization at floorplan | 52% | 52.0% (56.7% routed, die 84.078 x 237.6 um) | runs/part-route-3.rst (p4, a34a4b4) |
| Channels between partitions | at most 10 um | 5.112 um (8.208 um to the die edges) | top runs v4 to v8 |
| Partition placed timing, slow corner | WNS within about -42 ps | met, no setup violation after placement repair | runs/part-route-1.rst |
| Top placed timing, slow corner | WNS within about -42 ps | +0.3 ps, TNS 0 | runs/top-route-1.rst (v8, f90faff) |
| Top global route at placement | no overflow | 0 | runs/top-route-1.rst (v6 to v8) |
| Partition DRC, LVS, antennas | clean | pass | signoff, runs/part-route-3.rst (p4, a34a4b4) |
| Partition sign-off timing, SS setup / FF hold | met | -74.3 ps (97 endpoints, input ports) / -16.4 ps (69 endpoints, scan inputs); e4302c9 had -90.4 / -26.4 | signoff, runs/part-route-3.rst (p4, a34a4b4) |
| Partition port-register skew | within 41.7 ps | 37.7 ps, pass (e4302c9 had 56.0) | signoff clocks, runs/part-route-3.rst (p4, a34a4b4) |
| Partition slew at SS | 320 ps | 327.5 ps on 1 pin (e4302c9 had 82 pins at 386 ps) | signoff electrical, runs/part-route-3.rst (p4, a34a4b4) |
| Partition static IR drop | 0.5% share of 3% | 0.31% | signoff, runs/part-route-3.rst (p4, a34a4b4) |
| Top setup after the clock tree, slow corner | met | -59.3 ps, 958 endpoints (into the far partitions and the read port) | runs/top-route-1.rst (v8) |
| Mutants, both levels | signoff bars | pass (partition 29 of 30 and 20 of 20, top 27 of 30 and 19 of 20) | signoff mutants, CI |
| Coverage, both levels | 90% lines and branches | top 100% and 99.5% (the `else` of a simulation-only reset check in the read return is never reached), partition 100% and 100% | signoff coverage, CI |
| SLVT share per level | at most 35% | 0% (LVT and RVT only) | flow settings, scripts/figures.sh |
| Partition gate-level runs, synthesized and final netlists | pass | pass from random and all-ones starts | signoff gatesim (e4302c9 netlist) |
| Flat timing, top IR drop, top DRC and LVS | met | not run yet | |

What is closed: the specification (doc/), the reference model and its vectors, the two Murphi models (make model),
the RTL of both levels, the self-checking bench with its twelve runs and coverage in CI, the partition flow to GDS
with its hand-off views (make pb_partition-views, which also writes the port registers' mean clock arrival for the
top's tree), the top flow through placement with no global-route overflow, the top's clock tree in branches
balanced to the partitions' insertion delay, and the CI below.

What is open: the partition's timing on its input ports (setup on `wr_data`, set by the 550 ps maximum input
budget, which the revision after the first flat run is for), hold on some scan inputs, and one pin's slew; the top's global routing after the tree, which still overflows over the link
banks after thirty rounds (65 in v8, 35 in v9; runs/top-route-1.rst); the top's setup after the tree (the write
broadcast into `u_part3`, which waits on the same revision, and the read port's enable from `rd_ready`); the
top's routing, GDS and sign-off; flat timing (scripts/flat_timing.sh, run on trial inputs only); the port budget
revision (scripts/budget_revision.py and make pb_partition-port-slack are ready for it) and the partition rebuild
after it; and RTL freeze. Every open sign-off item is listed in signoff/pending with its figure.

Mutant survivors, each with the reason no bench check catches it: at the top, the ingress start-field enable
(only read with the valid), `rd_end` in the reset branch of the read port register (the field is free while
`rd_valid` is 0), free list 3's register file write enable (it writes only a slot that is free and rewritten
before use) and u_part0's reset register (its stray response is dropped by the read return, which is still in
reset); in the partition, `out_valid` of the descriptor stage inverted (the mutant sits in all four copies, whose
inversions cancel at the top's port). The APB reset synchronizer's second stage in the clk domain stuck at 1 is
now caught by the `both_reset` run, which holds both resets low while a settings transfer is in flight, but only
at its tightest timing (write, `presetn` and `rst_n` within about 2 ns).

Own checks beside sign-off: `tests/scan/run.sh LEVEL ODB` traces and shifts every scan chain (passes on the
routed partition, run p4: six chains, 540 shifts; the top's chains shift, and its ten pb_sync flops are off the chains as the plan states),
`tests/xprop/run.sh` runs both synthesized levels from unknown state in Icarus (passes at a3fe805: no unknown
control output in 2,395 clk cycles after both resets at their five-cycle minimum), `scripts/flat_timing.sh` and `scripts/figures.sh`.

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

It takes about 10 minutes on this machine (a34a4b4). It runs the reference model's self-check and pytest, the unit
tests, `signoff run --only lock,design,bench,coverage` and `--only mutants` at both levels, and beside them the
partition flow through global placement with the floorplan and scan check and `signoff run --early` on the placed
partition, and the top's synthesis with `signoff run --early` on its netlist.
Other targets: `make model` (Murphi, outside CI), `make pb_partition-final`, `make pb_partition-views` (LEF,
netlist and Liberty for slow, typ and fast, each corner in a session of its own; GDS, SPEF and SDC are the
flow's 6_final files), `make edremit_pb-final`, `make edremit_pb-congestion`, `make edremit_pb-bumps`,
`make own-checks` and `make signoff` (every level from a clean checkout, then sign-off and the own checks).
`build/` holds every result and may be a link.
