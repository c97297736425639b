# Edremit-PB

Edremit-PB is a Reed-Solomon erasure-protected packet buffer for one 400 Gb/s pipe of a core router, in ASAP7 at
1.2 GHz. It stores 1,024 cells of 64 bytes in 64 queues, in four identical hardened partitions of ten 256x64 banks
(eight data banks and two RS(10,8) check banks). Each partition rebuilds the cells of any two failed banks, so the
buffer writes one cell and reads one cell every cycle with two banks failed in every partition. The top strip below
the partitions holds write steering, the queue manager with its head, tail and link tables, four free lists, the
read return and an APB register file.

![Top level routed (release run 4, final vt; the same picture as run r3s): four partitions above the 80 um strip, register files along the south edge; ORFS's final routing picture, scaled by scripts/readme_picture.py](doc/images/edremit_pb_routed_small.png)

The same picture at full size: [doc/images/edremit_pb_routed.png](doc/images/edremit_pb_routed.png).
The partition routed (pv3, ORFS's final routing picture): [doc/images/pb_partition_routed.png](doc/images/pb_partition_routed.png).
The top placed (f90faff, run v8, 70 um strip): [doc/images/edremit_pb_placed.png](doc/images/edremit_pb_placed.png).

## Status

The layouts of record come from release run 4 (runs/release-4.rst): one `make signoff PART_THREADS=14
TOP_THREADS=12` from a clean clone of 61c823f with build/ empty, 4 h 58 min, exit status 0, no step by hand. The
commits after 61c823f change documents only. Its partition chain repeats release run 3's and its top chain run
r3s's figure for figure (runs/release-3-slew.rst, where the same top chain was run by hand from release run 3's
base), and the routed picture is byte for byte r3s's.

- The partition signs off: SIGNOFF PASS at pb_partition, 28 passed (`--record`): setup at SS +2.0 ps, hold at FF
  +0.2 ps, port-register skew 36.8 ps, worst slew 265.8 ps, IR drop 0.31%. The slew split changes none of its ECOs.
- The top gives SIGNOFF OPEN at edremit_pb, 28 passed (`--record`), with only size open (50,927 cells against
  48,000, pending): electrical passes (worst slew 317.5 ps at SS, none over at any corner), setup at SS +16.1 ps,
  hold at FF +2.1 ps. The hold ECO split four placement-buffer nets (32 buffers) and its route came out clean
  after 18 iterations, so no metal patch runs (release run 3's patch files are in flow/retired/ and run at
  16062a2 as `make edremit_pb-eco-patch`).
- Flat timing with the partition passes in func and shift at SS and FF: func setup at SS +2.9 ps (the top's own
  paths; into `u_part3` +10.2 ps, inside the partitions +9.5 ps), hold at SS +4.4 ps and at FF +2.1 ps; shift
  +187.7 / +2.1 ps (runs/flat-excerpt-release4.rst). Scan, the four-state run, figures.sh and the hand-off SDC
  check pass, so `make signoff` ends without a failed own check.

Release run 3's own top (before the slew split) gave SIGNOFF FAIL at edremit_pb, 27 passed: failed electrical
(25 pins over the 320 ps slew limit at SS, worst 329.1 ps; 36 at FF, worst 335.6 ps; the loads of placement
buffer nets that the hold ECO's `repair_design` had left, runs/release-3-slew.rst), open size; setup at SS +10.3
ps, hold at FF +2.1 ps, and flat timing passed in all four contexts (runs/flat-excerpt-release3.rst). Its `make
signoff` stopped at the hold ECO on two routing violations, and its chain went on by hand through a metal patch.

The earlier layouts below come from the RTL before d3a6bb8; at eight lanes that RTL and this one are equal in
function (sign-off's `rtl` check of d3a6bb8's RTL against that RTL's synthesized top passed, runs/release-3.rst).
Of them, v19eco9 on pv3 gives SIGNOFF OPEN at edremit_pb (28 passed; open: size) with flat timing met, by hand,
and release run 2 (281f3aa) gives the same sign-off with flat timing missed by 5.7 ps. Each figure below names
its run.

- pv3 (runs/part-eco-4.rst) was the partition of record before release run 3: p7vt2 (runs/part-eco-3.rst) after a threshold stage that
  may take SLVT (pv1), a hold ECO with SLVT delay cells and every net rerouted from the kept global routes (pe2),
  the threshold stage again (pv2), a second hold ECO with the delay cells alone (pe3) and the threshold stage a
  third time (pv3). Its sign-off passes every check: setup at SS +1.5 ps, hold at FF +1.7 ps (p7vt2: -13.2 ps
  on 31 endpoints and -4.4 ps on 5), port-register skew 35.6 ps, slew 272.2 ps, IR 0.31%, drc, lvs and
  gate-level runs. It holds 39 SLVT cells (0.15%). The partition's RTL is frozen at 07a6d6b (one later change,
  at 1a20d6f, is to simulation-only check code).
- v19eco9 was the top of record before release run 3 (RTL before d3a6bb8): v19 (runs/top-route-7.rst and runs/top-route-8.rst) after the top's hold ECO
  (v19eco3, 402 cells, every net rerouted from v19's global routes) and three threshold stages without new
  wiring: v19eco5 (28 slower cells for hold), v19eco8 (on pv3's views, with pv3's layout merged and its LEF's
  SLVT obstructions added to the partition's master: 21 faster delay cells on the west descriptor inputs and the
  two `part_wr_valid` registers slower) and v19eco9 (5 OA21x2 to SLVT on the `rd_ready` paths). The setup pass
  keeps 10 ps at the top's sign-off, since flat timing counts the top's port budgets from a mean clock arrival
  9.3 ps later (runs/top-route-10.rst). Its sign-off (`--record`, on the results under build/) passes
  levels (the partition's own passing run judged the same GDS and RTL), macros, slack at every corner (setup at SS
  +9.8 ps, hold at FF +3.2 ps), routing, drc, lvs, clocks, electrical, ir, gate-level runs and equivalence, and
  leaves the size check open.
- Release run 1 (one `make signoff PART_THREADS=14 TOP_THREADS=12` from a clean clone of c41aa30 with build/
  empty, runs/release-1.rst) took both levels to GDS, sign-off, the hand-off views and the own checks in 4 h 8 min.
- Release run 2 (one `make signoff PART_THREADS=14 TOP_THREADS=12` from a clean clone of 281f3aa with build/
  empty, 6 h 38 min, runs/release-2.rst) ran both levels' flows and ECO chains. The partition (base as p7, then
  eco, vt1, eco2, vt) gives SIGNOFF PASS (28 passed, `--record`): setup at SS +2.0 ps, hold at FF +0.2 ps,
  port-register skew 36.8 ps, slew 265.8 ps, IR 0.31%, power 45.80 mW, 89 SLVT cells (0.35%). The top (base
  routed clean after 17 iterations, eco, vt) gives SIGNOFF OPEN (28 passed, open only size, `--record`): setup
  at SS +10.4 ps, hold at FF +2.2 ps, port skew 27.0 ps, clock slew 58.5 ps, slew 284.8 ps, IR 1.64% and
  1.60%, power 291.0 mW; levels passes. Scan, the four-state run, figures.sh and the hand-off SDC check pass.
  Flat timing misses setup at SS in func by 5.7 ps on one endpoint (`cfg_inject_pattern[11]` into
  `u_part0/inject_pattern_q[11]`) and meets the other three contexts, so `make signoff` ends in
  `FAIL in own-checks`.

`signoff run --release` was not run and no release tag was set, because the top does not pass.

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
| Top's own cells (estimate) | about 16,000; sign-off size at most 48,000 (1.5 x 32,000) | Release run 3 (d3a6bb8's RTL): 54,490 after synthesis, 50,927 without buffers and ties (open, pending). v19eco5 (as v19): 55,142 after synthesis, 51,448 without buffers and ties: over the size check's limit since the merge register stage (release run 1: 50,977 and 47,475); 65,376 standard cells placed and routed; the block 121,618 after synthesis (4 x 16,619 + 55,142) against about 120,000 | signoff size, v19eco5; doc/plan.rst (Size) |
| Partition utilization at floorplan | 52% | 56.35% routed, macros included (52.0% at floorplan in runs/part-route-3.rst); die 84.078 x 237.6 um, 19,976.9 um2 within the 19,977 um2 goal | scripts/figures.sh and signoff goals, pv3 |
| Top outline | within 119,300 um2 | die 367.902 x 324.270 um (119,299.6 um2), strip 80 um | signoff goals, release run 1 and v19eco5 |
| Channels between partitions | at most 10 um | 5.058 um (8.208 um to the die edges) | scripts/figures.sh, release run 1 and v19eco5 |
| Top global route after the tree | no overflow | Release runs 3 and 4: 0 after 9 extra rounds. v19: 0 after 4 extra rounds, with the placer's density capped over the merge stage's band; release run 1: 0 after 6 | v19, runs/top-route-7.rst; release run 1, runs/top-route-4.rst |
| Top detailed route | no violation | Release run 4: base 1 after the 16-iteration cap; the hold ECO's route clean after 18 iterations (1 h 11 min of routing at 12 threads), no patch; sign-off routing, drc and lvs clean. r3s: the hold ECO's route clean after 18 iterations (1 h 19 min at 12 threads), no patch; sign-off routing, drc and lvs clean. Release run 3: base 1 after the 16-iteration cap; its hold ECO's route 2 after 24 iterations (end-of-line keep-outs of one M4 wire beside the head table's pins), 0 after the scripted metal patch (make edremit_pb-eco-patch); sign-off routing, drc and lvs clean. v19eco9 (v19eco5's wires): 0 (the hold ECO's route from v19's global routes, clean after 15 iterations, 1 h 05 min at 12 threads; v19 itself: 0 after 14); sign-off routing, drc and lvs clean. Release run 1: 54 after the 16-iteration cap | v19eco3 to v19eco9, runs/top-route-9.rst, runs/top-route-10.rst; v19, runs/top-route-8.rst; runs/release-1.rst |
| Partition sign-off, whole run | SIGNOFF PASS | Release run 4 (61c823f, `make signoff`): SIGNOFF PASS, 28 passed, release run 3's figures to the last digit. Release run 3 (40c081a, `make signoff`): SIGNOFF PASS, 28 passed, release run 2's figures to the last digit. Release run 2 (281f3aa, `make signoff`): SIGNOFF PASS, 28 passed. pv3: SIGNOFF PASS, 28 passed (run with `--record` on the results under build/). p7vt2: SIGNOFF OPEN, 27 passed, open slack. Release run 1: 25 passed; open slack, clocks, electrical | signoff, release run 4 (runs/release-4.rst); release run 2 (runs/release-2.rst); pv3 (runs/part-eco-4.rst); p7vt2 (runs/part-eco-3.rst); release run 1 |
| Partition DRC, LVS, gate-level runs, equivalence | clean | pass | signoff, pv3, p7vt2 and release run 1 |
| Partition sign-off timing, SS setup / FF hold | met | Release runs 2, 3 and 4: +2.0 ps (TT +63.9, FF +91.8) / +0.2 ps (SS +4.4, TT +4.2). pv3: +1.5 ps (TT +60.2, FF +89.8) / +1.7 ps (SS +6.5, TT +6.2). p7vt2: -13.2 ps on 31 endpoints / -4.4 ps on 5. Release run 1: -32.0 ps on 56 / -16.7 ps on 50 | signoff, pv3; p7vt2; release run 1 |
| Partition port-register skew | within 41.65 ps | Release run 2: 36.8 ps, none of 1,375 over. pv3: 35.6 ps, none of 1,375 over (the far register moved to a nearer leaf in p7's ECO). Release run 1: 43.0 ps, 1 over | signoff clocks, pv3; release run 1 |
| Partition slew at SS | 320 ps | Release run 2: none over, worst 265.8 ps (clock slew at TT 44.1 ps). pv3: none over, worst 272.2 ps (clock slew at TT 44.3 ps). Release run 1: 368 ps on 5 pins | signoff electrical and clocks, pv3; release run 1 |
| Partition static IR drop | 0.5% share of 3% | pv3: VDD 0.29%, VSS 0.31% | signoff ir, pv3 |
| Partition power | - | 45.80 mW (pv3, p7vt2 and release run 1) | signoff power, pv3; release run 1 |
| Top sign-off, whole run | SIGNOFF PASS | Release run 4 (61c823f, `make signoff` from a clean clone, exit 0): SIGNOFF OPEN, 28 passed; open size (pending row); figures equal to r3s's. r3s (release run 3's base, chain from the ECO at 9dfa7dd and 4543532): SIGNOFF OPEN, 28 passed; open size (pending row). Release run 3 (40c081a, continued by hand at f9b0cf8): SIGNOFF FAIL, 27 passed; failed electrical (slew), open size. Release run 2 (281f3aa, `make signoff`): SIGNOFF OPEN, 28 passed; open size (pending row). v19eco9 on pv3: SIGNOFF OPEN, 28 passed; open size (pending row). v19eco8: 27 passed, levels failed (the partition's run had been given its results by an absolute path, runs/top-route-10.rst). v19eco6 on p7vt2's views: 27 passed, open size and levels. v19: 20 passed, hold open | signoff, release run 4 (runs/release-4.rst); r3s (runs/release-3-slew.rst); v19eco9 (runs/top-route-10.rst); v19eco6 (runs/top-route-9.rst); v19 |
| Top sign-off timing, SS setup / FF hold | met | Release run 4 and r3s: +16.1 ps (TT +110.4, FF +159.5) / +2.1 ps (TT +9.2, SS +10.7). Release run 3: +10.3 ps (TT +111.3, FF +162.6) / +2.1 ps (TT +6.1, SS +6.8). Release run 2: +10.4 ps (TT +134.9, FF +185.8) / +2.2 ps (TT +10.0, SS +11.0). v19eco9: +9.8 ps (TT +116.3, FF +170.7) / +3.2 ps (TT +12.7, SS +22.8); shift setup +195.3 ps. v19eco6: +6.1 / +3.2 ps. v19: +8.9 / -16.6 ps on 311 endpoints (`desc_in_data` into `u_desc_west.out_data`). Release run 1: -65.6 / -24.9 ps | signoff slack, release run 4; v19eco9; v19eco6; v19; release run 1 |
| Top slew at SS | 320 ps | Release run 4 and r3s: no pin over at any corner, worst 317.5 ps (`u_part1/wr_data[507]`; TT 304.0, FF 298.7 ps). Release run 3: 25 pins over, worst 329.1 ps (`_47171_/B`); at FF 36 over, worst 335.6 ps (`_52791_/C`): loads of two long nets of placement buffers (FAIL). Release run 2: no pin over, worst 284.8 ps (`u_part2/wr_data[219]`). v19eco9: no pin over, worst 302.2 ps (`u_part2/wr_data[228]`). Release run 1: 67 pins over | signoff electrical, release run 4; v19eco9 |
| Top clock slew at TT | 60 ps | Release run 4 and r3s: 46.2 ps, no pin over. Release run 3: 42.6 ps, no pin over. Release run 2: 58.5 ps, no pin over. v19eco9: 52.6 ps, no pin over (each register file on a clock driver of its own; v19: 49.8 ps). Release run 1: 137.3 ps on 107 pins | signoff clocks, v19eco9 |
| Top port-register skew | within 41.65 ps | Release run 4 and r3s: 20.8 ps, 0 of 1,617 over. Release run 3: 20.2 ps, 0 of 1,617 over. Release run 2: 27.0 ps, 0 of 1,616 over. v19eco9: 29.6 ps, the largest over the corners, 0 of 1,617 over (v19: 27.0 ps) | signoff clocks, v19eco9 |
| Top static IR drop | 2.5% | Release run 4 and r3s: VDD 1.64%, VSS 1.68%. Release run 3: VDD 1.65%, VSS 1.68%. Release run 2: VDD 1.64%, VSS 1.60%. v19eco9: VDD 1.65%, VSS 1.51%. Release run 1: 1.87% and 2.66% | signoff ir, v19eco9 |
| Top power | - | Release run 4 and r3s: 291.2 mW. Release run 3: 291.2 mW. Release run 2: 291.0 mW. v19eco9: 291.1 mW at TT on the workload run, the four partitions counted through their own passing run (v19eco6: 107.8 mW without them); release run 1: 289.2 mW | signoff power, v19eco9; release run 1 |
| Top equivalence, RTL match, structure, crossings, gate-level runs | pass | pass | signoff, release run 4, r3s, release run 3 and v19eco9 |
| Flat timing, func SS setup / FF hold | met | Release run 4 (runs/flat-excerpt-release4.rst) and r3s: +2.9 ps (the top's own paths; into `u_part3` +10.2, inside the partitions +9.5) / +2.1 ps; shift setup +187.7 ps, shift hold +2.1 ps (runs/flat-excerpt-r3s.rst); its first vt (setup margin 10 ps) missed setup by 0.4 ps on `rd_ready` into `u_read_return.rd_data[495]`. Release run 3: +1.8 ps (the top's own paths; into `u_part0` +8.8, inside the partitions +9.5) / +2.1 ps; shift setup +189.8 ps, shift hold +2.1 ps (runs/flat-excerpt-release3.rst); its first vt missed setup by 7.8 ps into `u_part0/rst_n`. Release run 2: -5.7 ps on 1 endpoint (into `u_part0` from the top's `cfg_valid`; the top's own +10.4, inside the partitions +9.3) / +1.3 ps (into `u_part0`); shift setup +190.0 ps, shift hold +1.3 ps (runs/flat-excerpt-release2.rst). v19eco9 with pv3: +2.9 ps (the top's own paths; inside the partitions +10.3, into them at least +20.1, out of them at least +142.1) / +3.2 ps (the top's own; inside the partitions +4.2, into them at least +7.3); shift setup +188.5 ps, shift hold +3.2 ps. v19eco6 with p7vt2: -6.6 / +1.7 ps. v19: -23.2 / -9.4 ps. Release run 1: -59.2 / -24.9 ps | make flat in release run 4 (runs/release-4.rst) and on r3s (runs/release-3-slew.rst); v19eco9 (runs/flat-excerpt-v19eco9.rst, runs/top-route-10.rst); v19eco6 (runs/flat-excerpt-v19eco6.rst); v19; release run 1 |
| Hand-off SDC against the flow's SDC | same slack | same worst slack, TNS and count in every group, mode and corner at both levels | make views, release run 4, r3s, release run 3, pv3 and v19eco9; release run 1 |
| Mutants, both levels | signoff bars | pass | signoff mutants, release run 1 |
| Coverage, both levels | 90% lines and branches | top 100% and 99.5% (the `else` of a simulation-only reset check in the read return is never reached), partition 100% and 100% | signoff coverage, CI |
| SLVT share per level | at most 35% | Release run 4: partition 0.35% (89 cells), top 0.07% (43 cells); r3s: top 0.07% (43 cells); release run 3: partition 0.35% (89 cells), top 0.07% (45 cells); release run 2: partition 0.35% (89 cells), top 0.01% (4 cells); pv3 and v19eco9: 0.15% (39 cells) and 0.01% (5 cells) | scripts/figures.sh, release run 2; pv3 and v19eco9 |
| Scan shift, four-state run | pass | Release run 4, r3s and release run 3: partition 6 chains, 540 shifts; top 40 chains, 981 shifts; four-state pass. Earlier: every chain shifts (partition pv3: 6 chains, 540 shifts; top v19eco9 with pv3: 40 chains, 981 shifts); no unknown control output in 2,395 clk and 194 pclk cycles after both resets | tests/scan/run.sh, tests/xprop/run.sh, release run 2 (the same counts; the top's 25,655 scan flops, longest chain 917), pv3 and v19eco9 |

What is closed: the specification (doc/), the reference model and its vectors, the two Murphi models (make model),
the RTL of both levels, the self-checking bench with its twelve runs at eight lanes and coverage in CI, its thirteenth run
(`apb_reset_throttle`, the dequeue rate after an APB reset that cuts a settings write) at four lanes in `make bench`, the partition's own bench
from its ports (tb/pb_partition_tb.sv, an extra bench in signoff/pb_partition.toml), both levels' flows to GDS from
one `make signoff`, the top's clock tree in branches balanced to the partitions' insertion delay, the write
broadcast and merge chain placed and buffered by script, the bump plan and grid, an ECO stage on a routed database
at both levels (make pb_partition-eco, make edremit_pb-eco; runs/part-eco-1.rst, runs/part-eco-2.rst) and the
threshold ECO at both levels with SLVT (make pb_partition-eco-vt, make edremit_pb-eco-vt), the split of nets
that the ECO's source extraction reads near or over the slew limit at both levels (flow/scripts/eco_slew.tcl,
runs/release-3-slew.rst), all run by `make signoff` (runs/top-route-9.rst, runs/part-eco-3.rst, runs/part-eco-4.rst), the partition's sign-off (pv3,
SIGNOFF PASS; release run 4 from one `make signoff`), the top's electrical check and every other check but size
from one `make signoff` on a clean checkout (release run 4, runs/release-4.rst), the top's sign-off timing at every corner (v19eco5 to v19eco9), flat timing of the earlier pair of record
in func and shift at SS and FF (runs/flat-excerpt-v19eco9.rst), the port budget revision
(doc/budget_revision.rst, runs/budget-revision-1.csv), RTL freeze at 07a6d6b, the planned sizes by unit
(doc/plan.rst, Size), the hand-off set with plain SDC by mode and corner (make views), make flat with its excerpt
(runs/flat-excerpt.rst), and the CI below.

What is open, by class (every open sign-off item is listed in signoff/pending with its figure):

- Size at the top: 50,927 cells in release runs 3 and 4 (51,448 in v19) against the size check's 48,000 since the merge
  register stage (design review C17); listed in signoff/pending.
- Partition views against flat timing: the partition's Liberty view reads hold into its pins better than flat
  timing does (v19eco7: `u_part1/wr_valid` +11.7 ps in the top's sign-off, -0.2 ps flat; release run 1's views:
  10 to 17 ps on three pins, runs/top-route-9.rst). Traced on pv3 at FF (runs/top-route-10.rst, design review
  C20): `write_timing_model` leaves out the SDC's 5% on-chip-variation derates; its hold constraint at
  `wr_valid` is 205.0 ps whether the session has them or not, the partition's own timing reads 220.8 ps with
  them and 205.0 ps without (clock uncertainty aside). The views are not mended; the top's threshold ECO keeps
  20 ps of hold at the partitions' pins for it, and flat timing is the judge.
- Margins found in r3s (the same in release run 4): the top's worst slew is 317.5 ps against 320 ps (`u_part1/wr_data[507]`, a write
  broadcast net of 3 loads, which the split leaves to the threshold stage's slew pass); flat timing's port
  budgets counted 14.1 ps later than the top's own, against the threshold stage's setup margin of 16 ps. The
  split's 14% is below the 15% at which release run 3's partition would also have split a net (net3720, 272.0
  ps), so a partition layout with a slower net would change its chain. The threshold stage's session prints
  setup at SS -692.2 ps at its end (and -5,995.5 ps after its setup pass, in a copy with a print after each
  pass) where its written database reads +16.6 ps (ORFS's final report and a fresh session with its swaps).
  A copy with prints at 61c823f found the wrong figure in the timer's cached worst slack alone: a full path
  search and every endpoint's own slack read +16.6 ps at the same points, and the passes decide by those
  (runs/release-3-slew.rst). The stage's last print still uses the cache; why the cache goes stale after a
  swap was not traced. Hold into `u_part2/rst_n` is +14.9 ps through the partition's
  view, under the stage's 20 ps block margin, where no gate had the setup room to swap; flat timing reads it at
  +8.4 ps at FF.
- Hand-off: the top's Liberty model gives `clk` a max_clock_tree_path below its min_clock_tree_path (v19eco9's
  edremit_pb_slow.lib: 241.6 against 493.2 ps, rising; release run 1: 246.2 against 463.0 ps; also at TT and FF). The maximum is
  taken at a partition's `clk` pin and leaves out the insertion inside the partition's model (v19 at SS: 271.4 ps
  in the top plus 359.3 ps inside, by `report_clock_latency -include_internal_latency`). doc/integration.rst
  tells the chip team to take the clock arrival from the sign-off figures or add the partition's own part.
- Hand-off set: `make views` in release runs 3 and 4 (both levels' LEF, Liberty, netlist, SPEF, GDS and SDC by mode and
  corner) passed its SDC comparison at both levels (6 mode and corner pairs each, 72 and 84 group rows), as it
  did on pv3 and v19eco9; the set stays in build/, outside the repository.
- Release: `signoff run --release` and the v1.0 tag wait for a run in which both levels pass.
- Bench at four lanes: only `apb_reset_throttle` runs there, outside sign-off's bench, coverage, mutant and
  gate-level runs (design.json lists the eight-lane runs). The other twelve runs were tried once at four lanes on
  d3a6bb8's RTL: all pass but `workload`, whose 100% write-throughput target with two failed banks in every
  partition holds only at eight lanes (75.6% at four, where degraded reads take one dequeue per two cycles).
  The window of `apb_reset_throttle` opens 169 edges after `presetn` rises (the in-force bound of a setting plus 8
  edges); the RTL ends the throttle before the release, so a throttle held up to about 169 edges longer would
  still pass.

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

Own checks beside sign-off, all run by `make own-checks` inside `make signoff` (release run 1; release runs 2, 3 and 4 and r3s in runs/release-2.rst,
runs/release-3.rst, runs/release-4.rst and runs/release-3-slew.rst). The figures in runs/signoff.csv come from the `--record` sign-offs of release run 4
(61c823f), which wrote the same figures as release run 3's partition and r3s's top.
`tests/scan/run.sh LEVEL ODB` traces and shifts every scan chain (partition: 6 chains, 540 shifts; top with the
partitions: 24,066 scan flops on 40 chains, the longest 812 flops, 876 shifts, and the top's 16 flops without scan,
the ten pb_sync stages and the six reset synchronizer stages, are off the chains as the plan states; both pass).
`tests/xprop/run.sh` runs both synthesized levels from unknown state in Icarus (pass: no unknown control output in
2,395 clk and 194 pclk cycles after both resets at their five-cycle minimum). `make flat` times both levels'
netlists and SPEF flat in func and shift at SS and FF (fails in release run 1, figures above). `scripts/figures.sh` gives
utilization, SLVT share, channels and clock arrivals (pass; release run 4 and r3s: the partitions' clk pins at 251.7 to 260.0 ps
(figures.sh's partition_clock_skew 8.4 ps), the top's registers at 542.1 ps; release run 3: 3.0 ps and 544.4 ps). On the earlier pair of record (v19eco9 with pv3), run by hand: scan (partition 6
chains, 540 shifts; top 40 chains, 981 shifts), xprop, make flat and figures.sh (partition clk pins within 2.6
ps, the top's registers at 543.7 ps) all pass.

## Hand-off views

`make views` writes both levels' sets into build/handoff/LEVEL, from the final databases (PART_VARIANT,
TOP_VARIANT, with the partition views in PART_VIEWS). Release runs 1, 3 and 4 and r3s made both sets from their own
databases, and so did a run by hand on the earlier pair of record (pv3 and v19eco9); in each, the hand-off SDC
timed the same as the flow's SDC in every group, mode and corner at both levels (72 and 84 group rows). The
partition's set is that of a signed-off block; release run 4's top is not signed off (size open).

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
| tb/ | self-checking top-level bench (Verilator), twelve runs at eight lanes and one at four (`LANES=4 tb/run.sh`) |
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
tests, `signoff run --only lock,design,bench,coverage` and `--only mutants` at both levels, the bench's
`apb_reset_throttle` run at four lanes, and beside them the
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
min more at 12 threads, mostly the hold ECO's detailed route; release run 4 took 4 h 58 min in all). `signoff run --release` is run by hand once both levels pass.
`build/` holds every result and may be a link.
