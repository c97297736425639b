========================
Edremit-PB design review
========================

The plan was reviewed independently against the statement of work before design work began. Each finding below was
shown with a concrete failing case. Rows R1 to R16 come from that review, and rows S1 to S4 from a second review of
the fixed plan. Each fix is part of the Edremit-PB design plan and the Edremit-PB interface specification. Bench
runs are the ``+test=NAME`` runs of the top-level testbench. Where a run still misses its target, the row gives
the figure, and the miss is open in signoff/pending or in the run record.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A dequeue of backlogged queue 5 writes its new head while an enqueue to empty queue 9 writes its first head.
       The head table has one write port, and with single cells going to empty queues this happens every other
       cycle, so one side stalls below full rate.
     - serious
     - Enqueues to empty queues keep the first cell in flops and no longer write the head table (see S1).
     - bench ``heads``, ``pb_pipeline.m``
   * - R2
     - Free pointers were taken at edge 2 and the partition chosen at edge 4. Three writes in consecutive cycles copy
       the same prefetched address of ``u_part0`` and land on one cell. Popping early instead needs a refused
       pointer pushed back while the same list takes a freed address.
     - serious
     - Only the two candidate partitions are carried from edge 2, ranked by free count net of writes in flight.
       At edge 4 only the chosen list pops.
     - ``pb_messages.m`` (ownership invariants, ``make model``), bench ``full`` and ``workload``
   * - R3
     - The buffer is full, five reads of one queue free five cells in ``u_part2``, and four writes are accepted. At
       edge 4 the only partition with space is being read, and a stall would run from the link loop to 1,500 flop
       enables in one cycle.
     - serious
     - ``wr_ready`` needs two partitions with a free cell for every write in flight, so a write never waits.
     - bench ``full``
   * - R4
     - Banks 3 and 7 of ``u_part0`` are failed and the core resets alone. Its copy of the mask is cleared and never
       sent again, so later ``u_part0`` cells are decoded without erasures and come back wrong.
     - serious
     - The core requests the settings after its reset, and ``wr_ready`` and ``dq_ready`` wait for them and for
       the free lists.
     - bench ``core_reset``
   * - R5
     - With the response select at the east end, three 514-bit responses and the 521-bit write bus pass the west
       edge of ``u_part3``, 94% of the strip's M4 and M6 tracks and 104% over the two-port macros.
     - serious
     - The responses merge in an OR chain along the strip, and the strip grows to 70 um, then to 80 um once the
       clock tree and hold buffers were in.
     - top global route after the tree: 65 overflow at 70 um (v8), none at 80 um (v12)
   * - R6
     - ``rst_n`` falls just before an edge while the registered ``wr_ready`` is still high, so a cell is accepted
       as the input register resets. ``pready`` is high two ``pclk`` edges before the register file leaves reset.
     - moderate
     - ``wr_ready``, ``dq_ready`` and ``pready`` are gated by their domain's synchronized reset.
     - bench ``core_reset`` and ``apb_reset``, four-state run (``tests/xprop/run.sh``, passes on the synthesized
       netlists of v12 and p5)
   * - R7
     - At four lanes the mask reached the decoder as a static setting. Reads issued at full rate before a mask change
       arrive at a decoder that now needs two cycles for each.
     - moderate
     - Each read request carries its partition's mask.
     - bench ``mask_change``
   * - R8
     - An APB reset alone cleared the mask, so banks that had really failed were used again.
     - moderate
     - The core keeps its settings, and the register file reloads them from the core.
     - bench ``apb_reset``
   * - R9
     - ``desc_in`` has no ready, so descriptors in flight and those arriving during a core reset were dropped.
     - moderate
     - The descriptor stages have no reset and keep their latency through any reset.
     - bench ``core_reset``, four-state run with both resets at five cycles (``tests/xprop/run.sh``, v12 and p5),
       which checks that ``desc_out_valid`` is known after the reset
   * - R10
     - The partition's pins were planned on M7, above its M6 routing limit.
     - moderate
     - South-edge pins on M3 and M5 only.
     - pin sides and layers in ``scripts/check_floorplan.tcl`` on the placed partition in CI, partition global
       route with no overflow (p4 at a34a4b4, p5 at 07a6d6b)
   * - R11
     - ``rclk`` and ``wclk`` of a two-port each cost 1.345 pJ an edge, 6.5 mW when clocked every cycle against the
       estimate of 1.5 mW, so the IR split was set without the top's real load.
     - moderate
     - SRAM power is the larger of Liberty's figure and the estimate, and the drop is split 0.5% and 2.5%.
     - signoff ``power`` and ``ir`` at both levels. The partition passes (p5, 07a6d6b). The top reads 4.54% on
       VDD and 8.68% on VSS against its 2.5% (v12, 84df570), open in signoff/pending
   * - R12
     - Link entries share rows in pairs and free list entries in eights. An enqueue writing the entry of address 40
       and a dequeue reading that of address 41 meet on row 20 without an entry-level bypass.
     - minor
     - The macro models keep unmasked bits and return the old row on a same-edge read, and bypasses compare rows.
     - queue manager unit test (``make unit``), bench ``workload``
   * - R13
     - The code was called narrow-sense, which means roots alpha and alpha^2, while all formulas use roots 1 and
       alpha.
     - minor
     - The code is defined by S0 = S1 = 0.
     - encoder unit test with the reference model's code vectors (``make unit``)
   * - R14
     - With bank i zeroed a good row has S1' = alpha^i c_i, so the one-erasure check flagged good cells. Cells with
       two erasures had no status, and ``rd_error`` would have flagged every workload cell.
     - minor
     - The check is S1' + alpha^i S0' = 0, and ``rd_unchecked`` marks two-erasure cells.
     - bench ``errors``
   * - R15
     - The ownership rule left out a write in flight, and did not allow a freed address back in its list before
       its bank read.
     - minor
     - Both states are in the rule, with the reason why the second is safe.
     - ``pb_messages.m`` (``make model``). The write in flight is a holder in the ownership invariant. An address
       popped again before the bank read of its previous life is reached as a cover, and its bank write asserts
       that the earlier read has been served
   * - R16
     - The partition budgets of 550 ps outside and 260 ps inside sum to 810 ps, above the 808 ps left after
       uncertainty.
     - minor
     - 550 ps outside and 240 ps inside, 790 ps in all.
     - flat run of v12 with the base partition, both at 84df570 (``scripts/flat_timing.sh``,
       runs/top-route-2.rst). It misses in func, -282.4 ps setup at SS into ``u_part3`` and -17.7 ps hold at FF
       into ``u_part2``, and shift setup has +204.6 ps at SS. The budgets were revised from it
       (doc/budget_revision.rst)
   * - S1
     - Dequeues alternate between two backlogged queues while two empty queues receive single cells in consecutive
       cycles. That needs four head table writes in two cycles, more than the pending head write can hold.
     - serious
     - First-cell flops per queue, so only dequeues write the head table.
     - bench ``heads``, ``pb_pipeline.m``
   * - S2
     - The asynchronous assertion of a reset reaches synchronously reset flops and the ready outputs at an untimed
       moment.
     - moderate
     - Two plain retiming flops after each reset synchronizer.
     - four-state run (``tests/xprop/run.sh``, v12 and p5), bench ``core_reset``, ``apb_reset`` and
       ``both_reset``
   * - S3
     - After overlapping resets the core and the register file each wait for the other's settings, and neither
       becomes ready.
     - serious
     - Settings-valid flags on both sides, and the defaults when neither is valid.
     - bench ``both_reset``
   * - S4
     - A register write in the first cycle after an APB reset is overwritten when the settings reload from the core.
     - moderate
     - ``pready`` stays low until the reload or the defaults are in place, so the write lands after them.
     - bench ``apb_reset``

The routed runs of both levels were then read against their reports, and the findings below came from that
reading. Each was first shown on the design as it stood. Rows that did not hold, or were not examined yet, say so.

.. list-table:: Findings from the routed runs
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The last ingress register of each write broadcast bit sits at the west end of its four partition pins
       (x = 99 um in v12), and one buffer drives about 350 um of low-metal wire, with 1.67 ns edges at
       ``u_part3``.
     - serious
     - The register at the middle of its pins (v13 to v13c) put three wires a bit over the strip's middle column,
       since its data comes from the ingress at the west end, and global routing did not converge. The register
       now stays under ``u_part0``'s pin and the bit runs east as a chain with a repeater under ``u_part1`` and
       ``u_part2`` (``buses.tcl``); global routing takes the critical nets first and by resistance. In release
       run 1, 63 bits still had the INVx4 or INVx5 of synthesis driving hop 1, and since 69c76a4 that driver is
       an INVx8.
     - runs/top-route-3.rst, runs/top-route-4.rst, runs/release-1.rst: at sign-off 67 pins over the slew limit
       (v12: 815), worst 0.492 ns (1.671 ns) on hop 1 into ``u_part1``; runs/top-route-5.rst (v15: 1 pin over after global routing, against 43); runs/top-route-6.rst (v16: none over after global routing); runs/top-route-8.rst (v19: no pin over the limit at sign-off, worst 307.4 ps)
   * - C2
     - ``u_part0``'s output buffer and each merge OR2x2 drive a whole 89 um hop of 31 to 37 fF, which the flow
       estimated at about half that, so the chain reaches the return buffer 178 ps late.
     - serious
     - ORs beside their pins and a repeater at each of ``u_part0``'s pins (``buses.tcl``), estimates as in C1.
       In v14 the router detoured the hops (455 ps edges); with timing-driven global routing (v14b) the worst
       path after global routing is a merge path at -20.7 ps, and sign-off read -65.6 ps on it in release run 1.
       The merge then took the read latency's spare cycle as a register stage at eight lanes (rows M1 to M6).
     - runs/top-route-4.rst, runs/release-1.rst: setup -65.6 ps at sign-off on this path (v12: -178.0 ps);
       runs/top-route-6.rst (v16, with the stage: setup +1.0 ps after global routing); runs/top-route-8.rst (v19,
       with the stage: setup +8.9 ps at SS at sign-off, worst on the read port, ``rd_ready`` into ``rd_data``)
   * - C3
     - The top's tree, estimated at 51 ohm/um, was padded to 653 ps, but sign-off read the top's registers at
       558.6 ps and the partitions' port registers at 607 to 624 ps.
     - moderate
     - Clock wires estimated as M5 (``layer_rc.tcl``). The partition's own insertion (332 ps) was not changed.
     - runs/top-route-3.rst, runs/release-1.rst: the top's port-register skew passes at sign-off
   * - C4
     - v12 holds 11,098 hold buffers, chains of BUFx2 on the write and descriptor inputs.
     - moderate
     - HB delay cells freed at the top (the tree's step inserted 2,767 hold buffers in v13 and 1,764 in v14b). In
       the partition the freed cells were also used by synthesis as plain buffers (p6), so the partition frees
       them in its ECO session only. At the top synthesis may still use them as buffers, which is not checked.
     - runs/top-route-3.rst, runs/top-route-4.rst, runs/part-route-5.rst, runs/part-eco-2.rst; runs/top-route-6.rst
       (v16: 1,399 and 197 hold buffers)
   * - C5
     - The strip holds two rows of VDD bumps and one of VSS, and the register files draw 66 of the strip's
       107 mW on one strap pair each, so VSS drops 8.68% against the top's 2.5% share.
     - serious
     - Both rails' bumps in two strip rows, M8 straps on a 10 um pitch, straps of their own over each register
       file (``pdn.tcl``, ``bump_plan.tcl``).
     - runs/top-ir-1.rst, runs/release-1.rst: VDD 1.87% and VSS 2.66% at sign-off, VSS 0.16 points over at
       the leaf buffer of C14; runs/top-route-8.rst (v19, with the fix of C14: VDD 1.65%, VSS 1.51%, both pass)
   * - C6
     - Port-register skew: 93.1 ps at the top (``u_read_return.rd_data[246]``), 43.0 ps against 41.65 ps in the
       partition (``u_desc_stage.out_data[56]``).
     - moderate
     - The top passes at sign-off in release run 1. In the partition the register stands 39.5 um from its leaf
       buffer, 20 um beyond the leaf's other sinks. Moving it to the nearest leaf (``leaf_reach.tcl``, p8c) left
       the routed south leaves later as a whole, 36 registers over at 45.5 ps, so it is not set in the flow.
       The same move in the ECO stage on the routed p7 (``ECO_LEAF_REACH``, p7eco), with the tree kept as
       routed, took the register to a leaf 13.7 um away, and p7vt2's sign-off passes at 36.0 ps, none over.
     - runs/release-1.rst, runs/part-route-6.rst (p7: 44.0 ps), runs/part-clock-2.rst, runs/part-eco-3.rst
       (p7vt2); signoff clocks
   * - C7
     - Scan-shift hold in the queue manager, -15.4 ps at FF, where a chain link crosses leaves 90 ps apart.
     - minor
     - Not examined beyond the freed HB cells (C4). In release run 1 the shift hold misses are gone at FF; one
       remains at SS (``scan_in[39]``, -3.7 ps), a port with no input buffer. Since 69c76a4 every top scan
       input that reaches its chain unbuffered gets a buffer at its port, with the port's net held.
     - runs/release-1.rst, runs/top-route-5.rst (v15)
   * - C8
     - Gate-level run from seed 3: the partition's ``rst_n_q`` starts at 0 and the top's ``retime[1]`` at 1, so
       the read-and-write assertion is armed at the second edge while the requests come from top flops that no
       reset has reached.
     - minor
     - The check counts a low ``rst_n_q`` as a reset only from the second edge on. The design was correct.
     - signoff gatesim on v12 (all 24 runs), runs/top-gatesim-1.rst
   * - C9
     - The ECO stage's fresh global route had no clock layer range, and v12eco had 124 clock pins over the clock
       slew limit.
     - moderate
     - The ECO session now sets the level's layer ranges and keeps the wires of unchanged clock nets (p5eco,
       which rerouted them, lost 56 ps on one leaf stage). GRT-0265 and GRT-0703 were not examined again. At the
       top, rerouting only the changed nets stopped twice with DRT-1231 on unchanged register pins far from the
       edits (the stage now recovers in up to six rounds) and then stayed at 995 violations for thirteen
       iterations (v19eco2), as p4eco stayed at 308; so both levels reroute every net, which at the top costs a
       full detailed route. Endpoints that repair_timing leaves get a delay cell where setup allows
       (``eco_hold.tcl``); v19eco2's session met hold at every corner with setup at +5.1 ps. v19eco2's track
       assignment took every net's guide while the old wires stayed, so the top's ECO now keeps the global
       routes and destroys every wire (``ECO_REROUTE = guides``): v19eco3 routed clean in fifteen iterations
       (1 h 05 min) and took sign-off's hold at FF from -16.6 ps (311 endpoints) to -0.03 ps (1). The last
       misses, and flat hold into the partitions, are mended by threshold swaps that keep the wiring
       (``eco_vt.tcl``, v19eco5): the top's sign-off then passes slack at every corner.
     - runs/part-eco-2.rst (p5eco, p5eco2); runs/top-route-8.rst (r1eco, v19eco, v19eco2); runs/top-route-9.rst
       (v19eco3 to v19eco5); signoff slack
   * - C10
     - The partition's ``wr_data_q`` registers stand 91 um from their pins, so the input path uses 180 ps of the
       258 ps inside.
     - serious
     - Moving them into the port band (p6) met setup but left -57 ps of hold and vertical congestion in the band.
       The setup and hold misses of p5 are on different registers (early and late leaves). The ECO p5eco2
       repaired setup to -20.4 ps but not hold (-17.2 ps), and was not kept. Judging the leaves again on global
       routing (p6, p6b) made setup, hold and skew worse. The ECO chain on p7 (delay cells where setup keeps
       25 ps, then threshold swaps, p7vt2) took hold at FF to -4.4 ps on 5 endpoints and left 8 ``wr_data_q``
       setup misses; the delay cells ahead of the injection registers took their setup to -7.6 ps. Closed at
       sign-off by the next round (C19): SLVT in the threshold stage and SLVT delay cells in two more hold ECOs
       (pv3: setup +1.5 ps at SS, hold +1.7 ps at FF; SIGNOFF PASS). The registers still stand 91 um from their
       pins.
     - runs/part-route-5.rst, runs/part-eco-2.rst, runs/part-clock-1.rst, runs/part-eco-3.rst,
       runs/part-eco-4.rst
   * - C11
     - The planned sizes (26,000 and 16,000 cells) were estimates.
     - minor
     - Sizes by unit from the synthesized netlists: 4 x 16,619 + 50,983 = 117,459 cells.
     - doc/plan.rst, scripts/size_breakdown.sh
   * - C12
     - The top ran on p4's views, not on the partition of record.
     - minor
     - Release run 1 builds the top on the views of the partition that it signs off (identical to p5), and
       runs flat timing on that pair. v19, the top's latest routed run, used the same partition views, and
       flat timing on that pair meets on every path into and out of the partitions.
     - runs/release-1.rst, runs/flat-excerpt.rst, runs/flat-excerpt-v19.rst
   * - C13
     - The top's detailed route ends with 54 violations, 42 in one 20 um square of the strip (x = 220 to 240 um,
       y = 40 to 60 um), where the APB register file's counters, its gated clock and ``pclk`` meet broadcast and
       merge nets. The cells there fill 44% of the area, less than the 52% of a box at x = 140 to 180 um that routes clean.
     - serious
     - The detailed route is capped at 16 iterations, since each one after the eleventh took five minutes for
       one to four violations. A repair stage that reroutes the nets around them (``drc_repair.tcl``) went over
       the whole die and was stopped. v15 capped the placer's density at 40% over the APB area
       (``density.tcl``), and the APB cluster moved west instead of spreading. Since v15 the cluster also meets
       the merge stage's registers under ``u_part2``. A placement region for the APB logic south of that band
       (``apb_region.tcl``, v17) moved the read return's entries and multiplexer up beneath the merge registers
       instead and was taken out again. ``buses.tcl`` passes over leftover placement buffers on the response
       bits. The merge stage's band (28 to 50% of the area under ``u_part2`` on its own) is the common factor of
       v15 to v17; the placer's density is now capped at 10% over it (``density.tcl``, v19), so that other
       logic stays beneath it. v19 routes clean, and sign-off's routing, drc and lvs pass.
     - runs/release-1.rst, runs/top-route-5.rst (v15: the APB cluster moved west, and the detailed route ended at 111 violations after sixteen iterations, 99 of them around the moved cluster, against 54; not fixed); runs/top-route-6.rst (v16, without the cap: the cluster back at release run 1's place, detailed route not finished; cell types, density and the cells added after placement measured against clean areas; the violations gather where the APB cluster meets the merge stage's registers and gates under ``u_part2``; runs/top-route-7.rst (v17, APB region: 6,219 violations after five iterations against v16's 2,048, 90% of them at x = 240 to 280, y = 60 to 80 um where the read return moved; stopped after six; v19, the density cap: no overflow after 4 rounds and 30% less route-guide area in those rows at global route); runs/top-route-8.rst (v19: the detailed route clean after fourteen iterations, 98 violations after five against release run 1's 780; sign-off routing, drc and lvs pass); signoff routing, drc, lvs
   * - C14
     - ``clkbuf_leaf_101_clk_regs`` (one BUFx24) drives the read and write clocks of two register files
       (``u_free_list2`` and link table 3) and 30 flops, since ``post_cts.tcl`` hangs each register file on its
       nearest register leaf. 107 clock pins are over 60 ps at TT (137.3 ps), and the VSS drop peaks at that
       buffer. 21 of the top's 50 hold misses at FF are register file inputs, the worst on link table 0, which
       hangs on another leaf.
     - moderate
     - Each register file gets a BUFx12f of its own beside its clock pins, fed from the input of the nearest
       leaf's buffer (``post_cts.tcl``, ``CTS_DETACHED_DRIVER``).
     - runs/release-1.rst, runs/top-route-5.rst (v15); runs/top-route-8.rst (v19: clock slew 49.8 ps at TT, no
       pin over; VSS 1.51%); signoff clocks, ir
   * - C15
     - The partition's records from p5 on put all of its 56 setup and 50 hold misses on ``wr_data``, from the
       worst path. Sign-off's endpoint table gives ``wr_data`` 22 and 21 of them; the decoder's ``plan_q`` and
       ``syndrome_nonzero`` (15 setup, to -29.7 ps), ``wr_data_q`` into the banks (17 setup, to -19.0 ps) and the
       injection registers (29 hold at FF, to -11.7 ps) miss as well.
     - serious
     - The records, the pending row and the README gave the breakdown; every one of these misses closed at
       sign-off in pv3 (runs/part-eco-4.rst).
     - runs/release-1.rst, signoff/pending
   * - C16
     - The partition has 5 pins over the 320 ps slew limit at SS (368 ps), all on one net: the BUFx2 placement
       buffer ``place4510`` drives six OR2 gates over about 70 um. The global-route step's timing repair removed
       129 buffers after its slew repair, and no slew repair runs after it.
     - moderate
     - ``post_grt.tcl`` (the partition's ``POST_GLOBAL_ROUTE_TCL``) repairs slew again after the timing repair
       and routes the changed nets incrementally.
     - runs/part-route-6.rst (p7: no pin over the limit at sign-off, worst 272 ps); signoff electrical
   * - C17
     - The top's sign-off size check fails since the merge register stage: 51,448 cells after synthesis,
       buffers and ties aside, against at most 48,000 (1.5 times the 32,000 set for the top). Release run 1 had
       47,475.
     - moderate
     - Not fixed. The read return grew from 6,474 to 8,061 registers (1,024 merge registers, a 13th
       return-buffer entry and a longer tag pipeline) and the other logic from 38,644 to 41,217 cells. The
       design is neither padded nor cut to meet the count; the item is listed in signoff/pending.
     - runs/top-route-8.rst (v19); signoff size
   * - C18
     - In the partition (p7), the setup misses into ``syndrome_nonzero`` and ``u_decoder.plan_q`` (19 of 65
       endpoints, to -36.1 ps) start at ``mask_2``, whose leaves ``clkbuf_leaf_31_clk_regs`` and
       ``clkbuf_leaf_32_clk_regs`` take 108 to 112 ps from the output of the buffer above them to their own
       output, wire included, against about 40 ps for the stage above. Both hang on ``clkbuf_2_0__f_clk_regs``, one BUFx24 whose net reaches twelve
       leaf buffers over 60 x 40 um. The register tree's sinks span 325 to 400 ps at SS; the gated branches
       are not behind it (their means lie at 325 to 375 ps).
     - serious
     - Found by reading p7's sign-off reports after the three attempts of C10 and C6. The branch buffer stands
       at the centre of the tree builder's region, 37 um above most of its leaves. Moving each last branch
       buffer to the median of its leaves (p9d) took the worst port leaf after the tree from 56.1 to 19.7 ps
       and left no setup miss before repair, but hold at global routing was 12 ps worse than p7's on a leaf
       that the move left behind; splitting wide branches (p9e) was worse in every figure. Smaller clusters
       (p9a, p9c) were worse too. Not in the flow. The late leaves stay; the misses closed at sign-off when the
       threshold stage took two OR4x1 of the worst path to SLVT (pv1, runs/part-eco-4.rst).
     - p7 sign-off timing (func, SS), runs/part-route-6.rst; runs/part-clock-3.rst (p9a to p9e, tree stage
       and global routing only)
   * - C19
     - In the partition (p7vt2), 22 injection registers and 14 ``wr_data_q`` bits miss setup at SS or hold at
       FF while setup plus hold stays positive (+1.0 to +20.0 ps): their input delay chains are RVT BUFx2 and
       HB1xp67 from hold repair, whose delay grows about twice from FF to SS, more than the clock arrivals they
       are compared with. The threshold stage had no SLVT to swap to and no slower flavour than RVT.
     - serious
     - Found by reading p7vt2's sign-off reports with both corners' slack per endpoint. The threshold stage now
       loads SLVT at the partition (1.74 times from FF to SS for BUFx2, against 1.98 for RVT) and judges each
       room after the swap; the second hold ECO uses SLVT delay cells. pv1 met every setup check; pv3 closes
       the rest (runs/part-eco-4.rst).
     - runs/part-eco-4.rst (pv1 to pv3); signoff slack
   * - C20
     - The partition's Liberty views read hold into its pins 10 to 17 ps better than flat timing (v19eco7 with
       pv3: ``u_part1/wr_valid`` +11.7 ps at the top's sign-off, -0.2 ps flat). ``write_timing_model`` leaves
       out the SDC's 5% early and late derates: on pv3 at FF its hold constraint at ``wr_valid`` is 205.0 ps
       with or without them in the session, where the partition's own timing needs 220.8 ps with them and
       205.0 ps without (clock uncertainty aside).
     - moderate
     - Found by timing the pin in the partition alone with the view's SDC, then writing the model with the
       derates and with them set to 1.0. Not fixed in the views. The top's threshold ECO keeps 20 ps of hold
       at the partitions' input pins, also in its setup pass, and flat timing judges the pair (v19eco9 with
       pv3: into the partitions at least +7.3 ps at FF).
       In release run 2 the same optimism shows in setup: flat timing reads -5.7 ps into
       ``u_part0/cfg_inject_pattern[11]``, where the top's sign-off through the view reads more than +10.4 ps.
       Part of it is the stage's view: it timed the base partition, before the partition's hold ECOs put
       delay cells on these inputs. The stage now runs on the final partition's views and keeps 55 ps of setup
       at the partitions' pins (vt4: flat +16.2 ps into ``u_part0``, every context met; no full sign-off).
     - runs/top-route-10.rst; runs/flat-excerpt-v19eco9.rst; runs/release-2.rst

The merge register stage changes the architecture, so the changed plan was reviewed again against the statement of
work by a reviewer who had only the two documents. The rows below are its findings.

.. list-table:: Findings on the merge register stage
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - At fewer than eight lanes the merge has no register, so the chain that missed setup by 65.6 ps in release
       run 1 returns, and the read latency is at its limit of 12 with no cycle left for a stage.
     - moderate
     - Not fixed. Only the eight-lane build is taken through the flow, and the plan says that a build below eight
       lanes needs its own timing run and a different merge.
     - none (no four-lane layout); the bench at four lanes gives 12 cycles
   * - M2
     - With the merge registers' gate enabled by the partitions' ``rsp_valid``, ``u_part0``'s valid reaches the
       gate beside ``u_part2`` with about 345 ps of the outside budget for two pitches, where the data path took
       about 410 ps in release run 1, because a gate is clocked about 130 ps early and needs its own setup.
     - moderate
     - The enable comes from the top's tag stages, delayed to the answer, which are top registers with a full
       cycle.
     - bench (the ``rsp_valid`` check against the tags in every run), ``make unit`` (``read_return``)
   * - M3
     - The plan's size figures (117,459 cells, 2% under 120,000) come from before the stage, which adds 1,577 flops
       and their inverters, about 121,000 in all.
     - minor
     - Counted again from the top's synthesis in run v16: 55,156 cells, 121,632 in all (1.4% over 120,000), in
       doc/plan.rst. The size by unit was not made again.
     - runs/top-route-6.rst (v16, synth_stat.txt)
   * - M4
     - The size note counts six flags beside the merge registers, where the text names two a group.
     - minor
     - The plan names the third flag (the load of the cycle after).
     - plan
   * - M5
     - "``u_part3``'s own beside it" can be read as ``u_part3``'s register standing at ``u_part2``, which would put
       two response buses across the channel between them.
     - minor
     - The plan says that it stands beside ``u_part3``, and ``buses.tcl`` places it there.
     - plan, ``buses.tcl`` log of the next top run
   * - M6
     - The budget section gives the partition 283 ps inside, where the budget table gives 808 - 550 = 258 ps.
     - minor
     - Corrected to 258 ps.
     - plan

The Murphi models are in ``model/murphi`` and run with ``make model`` outside CI, with their last results in
model/murphi/results.txt. The unit tests run with ``make unit``, which CI runs.
