====
Runs
====

Each row is one flow run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
25 ps setup uncertainty, before the clock tree (ideal clocks, placement parasitics). Area is standard-cell area
after synthesis, macros aside. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
   * - part-synth-lanes8
     - 615c034
     - pb_partition
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,438.6 (16,405 cells)
   * - part-synth-lanes4
     - 615c034
     - pb_partition
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,559.6 (17,043 cells)
   * - part-place-1
     - 04b25eb
     - pb_partition
     - placement
     - +2.0
     - 0.0
     - -9.1
     - 0 (trial global route)
     - \-
     - 2,438.6, 52.9% placed
   * - top-place-1
     - fe2a26d
     - edremit_pb
     - placement, global route
     - -316.8
     - -188.7
     - -432.3
     - 51,439
     - \-
     - 6,562 (46,728 cells)

   * - part-route-1
     - c7529c3
     - pb_partition
     - detailed route, GDS
     - +0.7 (global route)
     - 0.0
     - -25.7 (global route)
     - 0
     - 8
     - 2,293.6 (16,589 cells), 56% after global route
   * - top-place-2 base
     - c7529c3
     - edremit_pb
     - placement, global route
     - -243.5
     - -35.7
     - -9.4
     - 1,369
     - \-
     - 46,869 cells
   * - top-place-2 v2
     - deef8d5
     - edremit_pb
     - placement
     - -115.7
     - -9.9
     - \-
     - \-
     - \-
     - \-
   * - top-place-2 v3
     - d8f09dd
     - edremit_pb
     - placement
     - +12.1
     - 0.0
     - -8.4
     - 1,906
     - \-
     - 44,530 cells

   * - part-route-2 gap
     - bb768f1
     - pb_partition
     - sign-off
     - -65.3 (sign-off)
     - \-
     - -13.7 (sign-off, FF)
     - 0
     - 0
     - 23,371 routed cells
   * - part-route-2 base
     - e4302c9
     - pb_partition
     - sign-off
     - -90.4 (sign-off)
     - \-
     - -26.4 (sign-off, FF)
     - 0
     - 0
     - 3,382.3 (25,041 routed cells), 55.9%
   * - top v4
     - a8f4b47
     - edremit_pb
     - clock tree, global route
     - -38.5 (after the tree)
     - -0.1
     - -151 (after the tree)
     - not finished
     - \-
     - \-
   * - part-route-3 p2
     - 5073ce3 flow, e4302c9 netlist
     - pb_partition
     - route, GDS; sign-off slack, clocks and electrical only
     - -53.6 (sign-off)
     - -0.8 (sign-off)
     - -34.8 (sign-off, FF)
     - 0
     - 0
     - \-
   * - top-route-1 v6
     - 5073ce3 (without a9beabc)
     - edremit_pb
     - clock tree; global routing stopped in repair
     - +7.2 placed; -63.2 after the tree; -407 at global routing
     - 0 placed
     - +5.1 after the tree (12,100 hold buffers)
     - 0 placed, 0 after the tree
     - \-
     - 44,515 cells
   * - top-route-1 v7
     - a9beabc
     - edremit_pb
     - global routing, repair stopped
     - -56.5 after the tree; -196 at global routing
     - -3.2 after the tree
     - +5.8 after the tree (8,514 hold buffers)
     - 0 placed; 0 after the tree (30 rounds)
     - \-
     - \-
   * - top-route-1 v8
     - f90faff
     - edremit_pb
     - global routing, stopped with overflow
     - +0.3 placed; -59.3 after the tree
     - 0 placed; -4.3 after the tree
     - +10.0 after the tree (11,102 hold buffers)
     - 0 placed; 65 after the tree (30 rounds)
     - \-
     - 44,515 cells
   * - top-route-1 v9
     - v8 placement, batch port skew
     - edremit_pb
     - global routing, stopped with overflow
     - -56.2 after the tree
     - -3.0 after the tree
     - +10.0 after the tree (11,040 hold buffers)
     - 35 after the tree (30 rounds)
     - \-
     - \-
   * - top-route-1 v10
     - v8 floorplan, density 0.45
     - edremit_pb
     - clock tree, stopped
     - -123.4 after the tree
     - -4.9 after the tree
     - \-
     - \-
     - \-
     - \-
   * - part-route-3 p3
     - 19e37d7 SDC, batch port skew
     - pb_partition
     - global routing, stopped with overflow
     - +1.2 after the tree
     - \-
     - -35.1 at global routing
     - 1 after repair
     - \-
     - \-
   * - part-route-3 p4
     - a34a4b4
     - pb_partition
     - sign-off
     - -74.3 (sign-off)
     - -1.3 (flow)
     - -16.4 (sign-off, FF)
     - 0
     - 0
     - 25,577 routed cells, 56.7%
   * - top-route-2 v11
     - 8b8c3c7's parent (70 um strip)
     - edremit_pb
     - global routing, stopped with overflow
     - -31.9 after the tree
     - \-
     - +10.0 after the tree (11,363 hold buffers)
     - 46 after the tree (30 rounds)
     - \-
     - \-
   * - top-route-2 v12
     - 84df570 (80 um strip, as 8b8c3c7)
     - edremit_pb
     - GDS, sign-off of timing, layout and logic
     - -47.5 after the tree; -94.5 at global routing; -178.0 (sign-off)
     - -146.7 (sign-off)
     - -15.4 (sign-off, FF)
     - 0 after 8 extra rounds
     - 0
     - 9,793.2 um2 in all at sign-off
   * - part-eco-1 p4eco
     - 1bc82ce's parent, on base (p4)
     - pb_partition
     - ECO, changed nets rerouted
     - -75.0 (ECO session)
     - \-
     - -6.8 (ECO session, FF)
     - \-
     - 308
     - \-
   * - part-eco-1 p4eco2
     - 1bc82ce, on base (p4)
     - pb_partition
     - ECO, every net rerouted; sign-off of timing
     - -77.1 (sign-off)
     - -1.84 (sign-off)
     - -11.0 (sign-off, FF)
     - \-
     - 0
     - 25,603 cells

   * - part-route-4 p5
     - 07a6d6b (revised budgets)
     - pb_partition
     - sign-off
     - -32.0 (sign-off)
     - -0.67 (sign-off)
     - -16.7 (sign-off, FF)
     - 0
     - 0
     - 25,330 routed cells, 56.2%
   * - top-route-2 v12eco
     - 1e35e4c, on v12
     - edremit_pb
     - ECO, every net rerouted; sign-off of timing
     - -230.5 (sign-off)
     - -57.1 (sign-off)
     - -32.2 (sign-off, FF)
     - 0 after 8 extra rounds
     - 0
     - 625 cells added, 430 resized
   * - part-route-5 p6
     - f70db99 with the port band
     - pb_partition
     - global route, stopped (GRT-0232)
     - +11 (flow, global route)
     - \-
     - -57.0 (flow, global route)
     - GRT-0232 after repair
     - \-
     - \-
   * - top-route-3 v13, v13b, v13c
     - 05ade55 and later, on p5's views
     - edremit_pb
     - global route, stopped after 20 to 25 extra rounds
     - -39.2 (v13c, after the tree)
     - \-
     - met after the tree
     - 3,216 edges (v13c, 20 rounds)
     - \-
     - \-
   * - part-eco-2 p5eco
     - 33ce97a, from p5
     - pb_partition
     - GDS (ECO, every net rerouted)
     - -100.7 (ORFS final)
     - -5.4 (ORFS final)
     - -70.9 (ORFS final, FF)
     - 9 extra rounds
     - 0
     - 27 cells added, 49 resized
   * - part-eco-2 p5eco2
     - 8cd698b, from p5
     - pb_partition
     - GDS (ECO, clock wires kept), sign-off
     - -20.4 (sign-off)
     - \-
     - -17.2 (sign-off, FF)
     - 12 extra rounds
     - 0
     - 13 cells added, 49 resized
   * - top-route-4 v14
     - 9a3ebb0, on p5's views
     - edremit_pb
     - global route (detailed route stopped)
     - -246.0 (ORFS, global route)
     - -63.2
     - met within margin
     - 0 after 5 extra rounds
     - \-
     - \-
   * - top-route-4 v14b
     - 36dafac, on p5's views
     - edremit_pb
     - see the record
     - -20.7 (ORFS, global route)
     - -0.29
     - met within margin
     - 0 after 6 extra rounds
     - see the record
     - \-
   * - release-1
     - c41aa30, base partition (as p5)
     - edremit_pb
     - sign-off
     - -65.6 (sign-off)
     - -22.9
     - -24.9 at FF (sign-off)
     - 0 after 6 extra rounds
     - 54 after 16 iterations
     - 9,498 (routed, sign-off)
   * - part-clock-1 p6
     - the step's first form, kept only in the record; from release run 1's placement
     - pb_partition
     - sign-off timing
     - -39.5 (sign-off)
     - \-
     - -19.1 at FF (sign-off)
     - \-
     - \-
     - \-
   * - part-clock-1 p6b
     - 514aac6, from release run 1's placement
     - pb_partition
     - sign-off timing
     - -59.2 (sign-off)
     - \-
     - -32.3 at FF (sign-off)
     - \-
     - \-
     - \-
   * - top-route-5 v15
     - 69c76a4, on release run 1's partition
     - edremit_pb
     - detailed route
     - -23.5 (after global route)
     - -1.33 (after global route)
     - \-
     - 0
     - 111 after 16 iterations
     - \-
   * - top-route-6 v16
     - a1c841c, on release run 1's partition
     - edremit_pb
     - global route; detailed route stopped after 5 iterations
     - +1.0 (after global route)
     - 0 (after global route)
     - +5.2 (after global route)
     - 0 after 6 extra rounds
     - 2,048 after 5 iterations
     - \-
   * - top-route-7 v17
     - apb_region.tcl and the buses.tcl fix (4df1938 but a comment), from v16's pin placement
     - edremit_pb
     - global route; detailed route stopped after 6 iterations
     - -7.5 (after global route; +37.6 at detailed placement)
     - -0.01 (after global route)
     - +4.9 (after global route)
     - 0 after 9 extra rounds
     - 6,219 after 5 iterations, 5,746 after 6
     - \-
   * - top-route-7 v18
     - merge registers in 20 rows of their own (scratch change, not committed), from v16's pin placement
     - edremit_pb
     - detailed placement (band under u_part2 at 83 to 86%)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-route-7 v19
     - density cap of 10% over the merge stage's band, from v16's pin placement
     - edremit_pb
     - global route
     - -7.6 (after global route)
     - -0.04 (after global route)
     - -1.7 (after global route)
     - 0 after 4 extra rounds
     - \-
     - \-
   * - top-route-8 v19
     - v19's global route (above), detailed route and final at 12 threads
     - edremit_pb
     - sign-off, all checks
     - +8.9 (sign-off)
     - 0 (sign-off)
     - -16.6 at FF (sign-off, 311 endpoints)
     - 0 after 4 extra rounds
     - 0 (router after 14 iterations; sign-off 0)
     - 10,141 placed and routed (64,974 cells)
   * - top-route-8 r1eco
     - ECO stage, changed nets rerouted, hold repair, on release run 1's top (3 threads)
     - edremit_pb
     - detailed route stopped in its third round (DRT-1231 twice)
     - -65.6 (ECO session)
     - \-
     - +5.1 at FF (ECO session)
     - \-
     - \-
     - \-
   * - top-route-8 v19eco
     - ECO stage on v19, changed nets and their neighbours rerouted
     - edremit_pb
     - detailed route stopped in its second round (DRT-1231 twice)
     - +0.2 (ECO session)
     - \-
     - -9.2 at FF (ECO session)
     - \-
     - \-
     - \-
   * - top-route-8 v19eco2
     - ECO stage on v19 with eco_hold.tcl, changed nets rerouted, 5 ps setup margin
     - edremit_pb
     - detailed route, 995 violations after each of iterations 4 to 16; no database
     - +5.1 (ECO session)
     - \-
     - +5.1 at FF (ECO session)
     - \-
     - 995
     - \-
   * - part-route-6 p7
     - post_grt.tcl, from release run 1's tree
     - pb_partition
     - sign-off, all checks
     - -36.1 (sign-off)
     - -0.76 (sign-off)
     - -17.5 at FF (sign-off)
     - 0
     - 0
     - \-
   * - part-clock-2 p8
     - leaf_reach.tcl at 30 um ahead of port_skew.tcl, from release run 1's placement
     - pb_partition
     - global route
     - -62.6 (after global route)
     - -2.31 (after global route)
     - -44.2 (after global route)
     - \-
     - \-
     - \-
   * - part-clock-2 p8b
     - leaf_reach.tcl at 35 um ahead of port_skew.tcl
     - pb_partition
     - global route
     - -58.8 (after global route)
     - -1.07 (after global route)
     - -17.3 (after global route)
     - \-
     - \-
     - \-
   * - part-clock-2 p8c
     - leaf_reach.tcl at 35 um after port_skew.tcl
     - pb_partition
     - sign-off, all checks
     - -47.6 (sign-off)
     - -1.09 (sign-off)
     - -30.6 at FF (sign-off)
     - 0
     - 0
     - \-
   * - top-route-9 v19eco3
     - ECO stage on v19, guides kept and every wire rerouted (ECO_REROUTE = guides), 12 threads
     - edremit_pb
     - sign-off, all checks
     - +6.1 (sign-off)
     - 0 (sign-off)
     - -0.03 at FF (sign-off, 1 endpoint)
     - \-
     - 0 (router after 15 iterations; sign-off 0)
     - 10,179 placed and routed (65,376 cells)
   * - top-route-9 v19eco4
     - threshold ECO on v19eco3 (eco_vt.tcl), 1 gate swapped
     - edremit_pb
     - sign-off, all checks
     - +6.1 (sign-off)
     - 0 (sign-off)
     - +1.4 at FF (sign-off)
     - \-
     - 0 (sign-off)
     - 10,179
   * - top-route-9 v19eco5
     - threshold ECO on v19eco3 with 20 ps of hold at the partitions' pins, 28 cells swapped
     - edremit_pb
     - sign-off, all checks; flat
     - +6.1 (sign-off); -23.2 flat, inside the partitions
     - 0 (sign-off)
     - +3.2 at FF (sign-off); +0.3 flat
     - \-
     - 0 (sign-off)
     - 10,179
   * - part-clock-3 p9a
     - clusters of 10 within 15 um, from release run 1's placement
     - pb_partition
     - clock tree
     - 21 endpoints before repair
     - \-
     - -58.0 (repair stopped)
     - \-
     - \-
     - \-
   * - part-clock-3 p9c
     - clusters of 15 within 20 um
     - pb_partition
     - clock tree
     - 14 endpoints before repair
     - \-
     - -70.4 (repair stopped)
     - \-
     - \-
     - \-
   * - part-clock-3 p9d
     - last branch buffers at the median of their leaves (branch_place.tcl)
     - pb_partition
     - global route (detailed route stopped)
     - -41.1 (after global route)
     - \-
     - -29.8 (after global route)
     - 0
     - \-
     - \-
   * - part-clock-3 p9e
     - as p9d, wide branches split in two
     - pb_partition
     - clock tree
     - 126 endpoints before repair
     - \-
     - -113.6 (after repair)
     - \-
     - \-
     - \-
   * - part-eco-3 p7eco
     - ECO stage on p7: hold repair, delay cells, one register moved to a nearer leaf, guides kept (12 threads)
     - pb_partition
     - final report (no sign-off)
     - -36.1 (ECO session)
     - \-
     - -4.0 at FF (ECO session)
     - \-
     - 0 (router after 7 iterations)
     - \-
   * - part-eco-3 p7vt2
     - threshold ECO on p7eco: 300 cells swapped (faster on setup paths, slower on hold paths)
     - pb_partition
     - sign-off, all checks
     - -13.2 (sign-off)
     - \-
     - -4.4 at FF (sign-off, 5 endpoints)
     - \-
     - 0 (sign-off)
     - 3,460 placed and routed (25,546 cells)
   * - part-eco-4 pv1
     - b46b559 (its scripts, from a working copy)
     - pb_partition
     - threshold ECO on p7vt2 with SLVT: 48 cells swapped (sign-off timing only)
     - every setup met (sign-off timing)
     - \-
     - -4.4 at FF (sign-off, 5 endpoints)
     - \-
     - \-
     - \-
   * - part-eco-4 pe2, pv2
     - b46b559 (its scripts, from a working copy)
     - pb_partition
     - hold ECO with SLVT delay cells (14 cells), every net rerouted; threshold ECO (11 swaps)
     - every setup met (sign-off timing)
     - \-
     - -3.6 at SS (sign-off, 2 endpoints)
     - \-
     - 0 (router after 8 iterations)
     - \-
   * - part-eco-4 pe3, pv3
     - b46b559 (its scripts, from a working copy)
     - pb_partition
     - hold ECO, delay cells only (11), every net rerouted; threshold ECO (9 swaps); sign-off, all checks
     - +1.5 (sign-off)
     - 0
     - +1.7 at FF (sign-off)
     - \-
     - 0 (sign-off)
     - 3,461 placed and routed (25,571 cells)
   * - top-route-10 v19eco8
     - b46b559 (its scripts, from a working copy)
     - edremit_pb
     - threshold ECO on v19eco7 (v19eco6 with pv3's layout) with a setup pass: 24 cells swapped; sign-off
     - +10.1 (ECO session)
     - \-
     - +2.8 at FF (ECO session)
     - \-
     - 0 (sign-off)
     - \-
   * - top-route-10 v19eco9
     - b46b559 (its scripts, from a working copy)
     - edremit_pb
     - threshold ECO with SLVT: 5 cells swapped; sign-off, all checks
     - +9.8 (sign-off)
     - 0
     - +3.2 at FF (sign-off)
     - \-
     - 0 (sign-off)
     - \-
   * - release-2 (partition)
     - 281f3aa, make signoff from a clean clone
     - pb_partition
     - base, eco, vt1, eco2, vt; sign-off, all checks
     - +2.0 (sign-off)
     - 0
     - +0.2 at FF (sign-off)
     - \-
     - 0 (sign-off)
     - 3,460.5 placed and routed
   * - release-2 (top)
     - 281f3aa, make signoff from a clean clone
     - edremit_pb
     - base, eco, vt; sign-off, all checks; own checks (flat fails)
     - +10.4 (sign-off); flat -5.7
     - 0
     - +2.2 at FF (sign-off)
     - 0 after 3 extra rounds
     - 0 (sign-off)
     - 10,131.8 placed and routed
   * - release-2 vt4
     - cab4be8 with eco_vt.tcl's block setup margin (from a working copy)
     - edremit_pb
     - threshold ECO from release run 2's eco on the final partition's views, 55 ps setup margin at partition pins; flat timing
     - +10.4 (ECO session); flat +9.3
     - \-
     - +2.2 at FF (ECO session); flat +1.7
     - \-
     - \-
     - \-
   * - release-3 (partition)
     - 40c081a, make signoff from a clean clone
     - pb_partition
     - base, eco, vt1, eco2, vt (as release-2, line for line); sign-off, all checks
     - +2.0 (sign-off)
     - 0
     - +0.2 at FF (sign-off)
     - \-
     - 0 (sign-off)
     - 3,460.5 placed and routed
   * - release-3 (top, first vt)
     - 40c081a; from eco on by hand: metal patch at cec4875, vt at 40c081a's scripts
     - edremit_pb
     - base, eco (2 route violations, stopped), metal patch, vt; sign-off (electrical fails: 38 pins over the slew limit); own checks (flat fails)
     - +10.3 (sign-off); flat -7.8
     - 0
     - +2.1 at FF (sign-off)
     - 0 after 9 extra rounds
     - 0 after the patch (sign-off)
     - 10,105 placed and routed
   * - release-3 (top)
     - 40c081a; vt again at f9b0cf8, by hand
     - edremit_pb
     - vt with the slew pass and the block setup margin in hold swaps; sign-off (electrical fails: 25 pins over at SS, 36 at FF; size open); own checks pass
     - +10.3 (sign-off); flat +1.8
     - 0
     - +2.1 at FF (sign-off); flat +2.1
     - 0 after 9 extra rounds
     - 0 after the patch (sign-off)
     - 10,105 placed and routed
   * - r3s (top, first vt)
     - release run 3's base; eco and vt at 9dfa7dd, by hand with make signoff's commands
     - edremit_pb
     - eco with the slew split (32 buffers on 4 nets), route clean after 18 iterations; vt (setup margin 10 ps); sign-off (electrical passes, worst slew 317.5 ps; the stale pending row failed it); flat func at SS missed by 0.4 ps
     - +10.2 (sign-off); flat -0.4
     - 0
     - +2.1 at FF (sign-off)
     - 0 after 9 extra rounds (base)
     - 0 (sign-off)
     - 10,109 placed and routed
   * - r3s (top)
     - vt again at 4543532 (setup margin 16 ps), by hand
     - edremit_pb
     - vt, GDS; sign-off SIGNOFF OPEN (28 passed, open size); own checks
     - +16.1 (sign-off); flat +2.9
     - 0
     - +2.1 at FF (sign-off); flat +2.1
     - 0 after 9 extra rounds (base)
     - 0 (sign-off)
     - 10,109 placed and routed
   * - release-4 (partition)
     - 61c823f, make signoff from a clean clone
     - pb_partition
     - base, eco, vt1, eco2, vt (as release-3, line for line); sign-off SIGNOFF PASS (28 passed)
     - +2.0 (sign-off)
     - 0
     - +0.2 at FF (sign-off)
     - \-
     - 0 (sign-off)
     - 3,460.5 placed and routed
   * - release-4 (top)
     - 61c823f, make signoff from a clean clone, 4 h 58 min, exit 0
     - edremit_pb
     - base, eco with the slew split (route clean after 18 iterations), vt, GDS (as r3s, line for line); sign-off SIGNOFF OPEN (28 passed, open size); own checks pass
     - +16.1 (sign-off); flat +2.9
     - 0
     - +2.1 at FF (sign-off); flat +2.1
     - 0 after 9 extra rounds (base)
     - 0 (sign-off)
     - 10,109 placed and routed

Records of the runs above: `part-synth.rst <part-synth.rst>`_, `part-place-1.rst <part-place-1.rst>`_,
`top-place-1.rst <top-place-1.rst>`_, `part-route-1.rst <part-route-1.rst>`_, `part-route-2.rst <part-route-2.rst>`_ and
`top-place-2.rst <top-place-2.rst>`_ (with run v4), `part-route-3.rst <part-route-3.rst>`_ and
`top-route-1.rst <top-route-1.rst>`_, `top-route-2.rst <top-route-2.rst>`_, `top-route-3.rst <top-route-3.rst>`_, `part-route-5.rst <part-route-5.rst>`_, `top-ir-1.rst <top-ir-1.rst>`_, `top-gatesim-1.rst <top-gatesim-1.rst>`_, `handoff-sdc-1.rst <handoff-sdc-1.rst>`_, `part-eco-1.rst <part-eco-1.rst>`_, `part-eco-2.rst <part-eco-2.rst>`_, `top-route-4.rst <top-route-4.rst>`_, `part-route-4.rst <part-route-4.rst>`_ `release-1.rst <release-1.rst>`_, `part-clock-1.rst <part-clock-1.rst>`_, `top-route-5.rst <top-route-5.rst>`_, `top-route-6.rst <top-route-6.rst>`_, `top-route-7.rst <top-route-7.rst>`_,
`part-route-6.rst <part-route-6.rst>`_, `part-clock-2.rst <part-clock-2.rst>`_, `top-route-8.rst <top-route-8.rst>`_,
`part-clock-3.rst <part-clock-3.rst>`_, `top-route-9.rst <top-route-9.rst>`_, `part-eco-3.rst <part-eco-3.rst>`_,
`part-eco-4.rst <part-eco-4.rst>`_, `top-route-10.rst <top-route-10.rst>`_ `release-2.rst <release-2.rst>`_, `flat-excerpt-release2.rst <flat-excerpt-release2.rst>`_, `flat-excerpt-vt4.rst <flat-excerpt-vt4.rst>`_,
`release-3.rst <release-3.rst>`_, `flat-excerpt-release3.rst <flat-excerpt-release3.rst>`_, `release-3-slew.rst <release-3-slew.rst>`_
`flat-excerpt-r3s.rst <flat-excerpt-r3s.rst>`_, `release-4.rst <release-4.rst>`_
and `flat-excerpt-release4.rst <flat-excerpt-release4.rst>`_.
The part-route-1 slack is the flow's own after global routing, and its DRC count is the detailed router's markers.
