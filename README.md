# Edremit-PB

Edremit-PB is a Reed-Solomon erasure-protected packet buffer for one 400 Gb/s pipe of a core router, in ASAP7 at
1.2 GHz. It stores 1,024 cells of 64 bytes in 64 queues, in four identical hardened partitions of ten 256x64 banks
(eight data banks and two RS(10,8) check banks). Each partition rebuilds the cells of any two failed banks, so the
buffer writes one cell and reads one cell every cycle with two banks failed in every partition. The top strip below
the partitions holds write steering, the queue manager with its head, tail and link tables, four free lists, the
read return and an APB register file.

![Top level placed (fe2a26d): four partitions above the 70 um strip](doc/images/edremit_pb_placed.png)

The partition alone, placed (04b25eb): [doc/images/pb_partition_placed.png](doc/images/pb_partition_placed.png).

## Status

This is the trial netlist: full RTL of both levels, the bench, and both levels placed. Nothing is signed off.
The figures below come from commit fe2a26d (top placement) and earlier commits as named, with the bench figures
from `signoff run --only lock,design,bench,mutants` at commit 615c034 and unchanged at e70500b.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Write throughput, two failed banks per partition | 100% | 100% | bench `workload` |
| Read throughput, two failed banks per partition | 100% | 100% | bench `workload` |
| Read latency, dequeue accepted to cell out | at most 12 cycles | 11 cycles | bench, every run |
| Partition cells (estimate) | about 26,000 | 16,405 at RECON_LANES 8, 17,043 at 4 | runs/part-synth.rst |
| Top's own cells (estimate) | about 16,000 | 46,728 (43,366 without buffers and ties) | runs/top-place-1.rst |
| Partition utilization at floorplan | 52% | 52.0% (52.9% placed) | runs/part-place-1.rst |
| Channels between partitions | at most 10 um | 5.058 um | runs/top-place-1.rst |
| Partition placed timing, slow corner | WNS within about -42 ps | +2.0 ps, TNS 0 | runs/part-place-1.rst |
| Top placed timing, slow corner | WNS within about -42 ps | -316.8 ps (open) | runs/top-place-1.rst |
| Top global route | no overflow | 51,439 (open) | runs/top-place-1.rst |
| Mutants, both levels | signoff bars | pass (3 survivors of 50 in the partition draw, 4 in the top's) | signoff mutants |
| SLVT share per level | at most 35% | 0% (LVT and RVT only so far) | flow settings |
| Flat timing, IR drop, DRC, LVS | met | not run yet | |

What is closed: the specification (doc/), the reference model (model/pb_model.py and its vectors), the two Murphi
models (make model), the RTL of both levels, the self-checking bench with its twelve runs, the partition flow
through placement with its checks, the top flow through placement, and the CI below.

What is open: top timing and routing congestion, the clock trees, routing, GDS, hand-off views, flat timing,
coverage, the scan shift and four-state simulations, and the full sign-off of both levels. Every open sign-off item
is listed in signoff/pending. Seven mutants survived the first draw and still need better bench checks: in the partition, the decoder's
one-erasure check (pb_erasure_decoder.sv lines 166 and 179), and at the top, the ingress start-field enable, free
list 3's write enable, one steering room flag and u_part0's reset register.

## Layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog: pkg (sizes), part (partition), top, wrap (SRAM, clock gate and synchronizer wrappers), macro (behavioural models of the three macros) |
| tb/ | self-checking top-level bench (Verilator), twelve runs |
| model/ | Python reference model, vector generator, Murphi models |
| tests/ | unit tests (tests/unit), model tests (tests/model), vectors (tests/cases) |
| constraints/ | SDC of both levels, func and shift modes in one file each |
| flow/ | ORFS configurations and own Tcl hooks by level |
| scripts/ | floorplan and scan check |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | plan, interface specification, integration notes, design review table |
| runs/ | run table and run records |

## Build and test

The project needs OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow), Yosys with read_slang, Verilator,
OpenROAD, KLayout, Python 3 with pytest, rumur (Debian package) for `make model`, and the installed `signoff`
command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make test

It takes about 13 minutes on this machine with a warm tool cache. It runs the reference model's self-check and pytest, the unit tests, `signoff run --only lock,design,bench` and
`--only mutants` at both levels, the partition flow through global placement with the floorplan and scan check and
`signoff run --early` on the placed partition, and the top's synthesis with `signoff run --early` on its netlist.
Other targets: `make model` (Murphi, outside CI), `make pb_partition-place`, `make edremit_pb-place`,
`make edremit_pb-timing`, `make edremit_pb-congestion`. `build/` holds every result and may be a link.
