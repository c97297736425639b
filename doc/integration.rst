=============================
Edremit-PB integration notes
=============================

Edremit-PB is the packet buffer of one 400 Gb/s pipe of the router, between the ingress pipe and the traffic
manager, ahead of the HBM. It is handed over as one hard block (``edremit_pb``) that contains four placements of
one hardened partition (``pb_partition``) above a strip of top logic and register files along the south edge.
These notes give what the chip needs to place, connect, time, test and power the block. The behaviour at the
ports is specified in the Edremit-PB interface specification, and the design in the Edremit-PB design plan.

The block is not signed off (see Open items). The figures below come from release run 1 (c41aa30), one ``make
signoff`` from a clean checkout that built, signed off and handed off both levels, with the top routed on the
partition's views of the same run (runs/release-1.rst). Its partition is identical at sign-off to run p5
(07a6d6b), and its top is identical to run v14b through global routing. A figure that release run 1 did not
measure names its own run, and the run records are in runs/.

Outline
=======

The block is placed unrotated, with its west edge toward the ingress pipe, its east edge toward the traffic
manager and its south edge toward the APB master, the clock and reset sources and the test controller. The
outline is fixed at RTL freeze (at most 119,300 um2 in the specification's limits).

.. list-table:: Outline (release run 1, c41aa30)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 367.902 x 324.270 um (119,299.6 um2)
   * - Core
     - 2.16 to 365.742 um by 2.16 to 322.110 um
   * - Strip of top logic
     - 80 um, along the south edge
   * - Partitions ``u_part0`` to ``u_part3``, west to east
     - 84.078 x 237.6 um each, at y = 82.176 um, x = 8.208, 97.344, 186.480 and 275.616 um
   * - Channels between partitions
     - 5.058 um (8.208 um to the west and east die edges)

Pins
====

Every signal pin is placed by the top's pin script from queries on the floorplan and the partition's abstract,
so the positions follow the outline. The LEF abstract is the authority for each pin's position. Pins are 0.144 um deep, and
0.024 um wide on M4 and M5 and 0.032 um on M6. The south pins keep off the top's M5 power straps.

.. list-table:: Pins by edge and layer
   :header-rows: 1
   :widths: 9 7 36 8 40

   * - Edge
     - Layer
     - Ports
     - Pins
     - Placement
   * - west
     - M4
     - ``wr_valid``, ``wr_ready``, ``wr_data``, ``wr_queue``, ``wr_start``, ``wr_end``, ``wr_bytes``
     - 529
     - spread over the strip's height in bit order, ``wr_data[255:0]`` below the control pins and
       ``wr_data[511:256]`` above them (y = 3.216 to 81.096 um in release run 1)
   * - west
     - M6
     - ``desc_in_valid``, ``desc_in_data``
     - 257
     - each at the height of the same pin of ``u_part0``
   * - east
     - M4
     - ``dq_valid``, ``dq_ready``, ``dq_queue``, ``rd_valid``, ``rd_ready``, ``rd_data``, ``rd_queue``,
       ``rd_start``, ``rd_end``, ``rd_bytes``, ``rd_empty``, ``rd_error``, ``rd_unchecked``
     - 540
     - as on the west edge, ``rd_data[255:0]`` below the other pins and ``rd_data[511:256]`` above them
   * - east
     - M6
     - ``desc_out_valid``, ``desc_out_data``
     - 257
     - each at the height of the same pin of ``u_part3``
   * - south
     - M5
     - ``scan_in[6p+5:6p]``, ``scan_out[6p+5:6p]`` for partition p
     - 48
     - in the middle half of ``u_partp``'s width
   * - south
     - M5
     - ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``pclk``, ``presetn``, ``psel``, ``penable``,
       ``pwrite``, ``pready``, ``pslverr``, ``paddr``, ``pwdata``, ``prdata``, ``scan_in[39]``,
       ``scan_out[39]``
     - 89
     - one group starting 4 um east of the east end of the register file row (about x = 258 to 294 um in
       release run 1, ``clk`` at 259.98 um and ``pclk`` at 260.41 um)
   * - south
     - M5
     - ``scan_in[38:24]``, ``scan_out[38:24]``
     - 30
     - spread from 10 um inside the core's west edge to 10 um inside its east edge

In all there are 1,750 signal pins. The descriptor bus enters and leaves at the partitions' heights, not in the
strip, because the bus runs straight through the four partitions on M6.

Clocks
======

.. list-table:: Clocks and modes
   :header-rows: 1
   :widths: 12 14 14 60

   * - Clock
     - func
     - shift
     - Notes
   * - ``clk``
     - 833 ps
     - 10 ns
     - every flop but the APB side, and all 50 macros
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB register file, asynchronous to ``clk``

Both clocks enter on the south edge and neither is divided inside the block. The block's constraints take 25 ps
of setup and 8 ps of hold uncertainty on each clock and 5% OCV. The crossings between the two clocks go through
synchronizers or synchronized handshakes and are bounded in the block's own constraints (833 ps, no hold check),
so the chip needs no exception for them. The chip must keep the two clocks asynchronous.

Arrival and insertion
---------------------

The block's timing models are written with the clock edge at the ``clk`` and ``pclk`` pins as time zero, with
propagated clocks and no source latency, so their arcs include the block's own insertion delay. The port budgets
count from the mean clock arrival at the block's registers, not from the pin. The chip's registers on the
ingress pipe and the traffic manager therefore see their full budget when they are clocked at the block's pin
arrival plus the mean insertion below. For example, at SS in release run 1 a chip register clocked 544.4 ps after
the edge at the block's ``clk`` pin launches against the same reference as the block's own port registers.

.. list-table:: Clock arrival, insertion and skew of ``clk``
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Value
     - Run
   * - Mean arrival at the top's registers, SS
     - 544.4 ps
     - release run 1 (c41aa30), sign-off clocks and scripts/figures.sh
   * - Mean arrival at the top's registers, TT and FF
     - 418.2 ps at TT, 345.1 ps at FF
     - release run 1 (c41aa30), sign-off clocks
   * - Arrival at the top's registers, SS, flat
     - 488.4 to 609.8 ps, mean 544.5 ps
     - release run 1 (c41aa30), ``make flat``
   * - ``clk`` insertion in the top's Liberty model, SS
     - min_clock_tree_path 463.0 ps rise and 515.6 ps fall, max_clock_tree_path 246.2 ps rise and 676.8 ps
       fall (see below)
     - release run 1 (c41aa30), ``make views``
   * - Arrival at the partitions' ``clk`` pins, SS
     - 255.8 ps (``u_part3``) to 258.7 ps (``u_part2``), 3.0 ps apart
     - release run 1 (c41aa30), scripts/figures.sh
   * - Mean arrival at the partitions' registers, SS, flat
     - 568.1 ps (``u_part0``), 568.7 ps (``u_part1``), 569.0 ps (``u_part2``), 566.2 ps (``u_part3``)
     - release run 1 (c41aa30), ``make flat``
   * - Partition's own mean insertion at its port registers, as the top reads it from the partition's views
     - 330.9 ps at SS, 265.9 ps at TT and 228.1 ps at FF
     - release run 1 (c41aa30), the same as p5
   * - Port-register skew at the top (limit 41.65 ps)
     - 38.0 ps at SS (``u_ingress.wr_ready`` at 582.5 ps against the mean of 544.4 ps), 27.0 ps at TT and
       21.3 ps at FF, none of 1,614 over
     - release run 1 (c41aa30), sign-off clocks

The partitions' registers are clocked later than the top's (566.2 to 569.0 ps against 544.5 ps in the flat
run), so a path from a partition into the strip loses that difference. The port register farthest from the mean
is the write interface's ready register on the west edge, and it is within the limit at every corner.

Note that the top's Liberty model gives ``clk`` a maximum clock tree path below its minimum for the rising edge
at SS, and for both edges at TT (max 194.8 and 207.4 ps, min 361.4 and 387.0 ps) and at FF (max 165.4 and
175.2 ps, min 302.2 and 316.6 ps). The maximum is taken at a partition's ``clk`` pin, whose own insertion lies
inside the partition's model, and the writer keeps only the top's part of it. On v19 at SS,
``report_clock_latency -include_internal_latency`` (its 6_final database and SPEF, release run 1's partition
views) gives the latest sink as ``u_part2/clk`` at 271.4 ps in the top plus 359.3 ps inside the partition
(630.6 ps in all), and the earliest as a merge register at 485.4 ps. The model's maximum is the first of these
two parts. The chip should therefore take the arrival of ``clk`` from the sign-off figures above, not from the
model's clock tree paths, or add the partition model's own clock tree path to the maximum.

The timing models carry nominal delays. ``write_timing_model`` leaves out the block's 5% early and late
derates: on the partition of record (pv3) at FF, the hold constraint of ``wr_valid`` is 205.0 ps in its model
with or without the derates in the writing session, where the partition's own timing with them needs 220.8 ps
(runs/top-route-10.rst). The chip's own on-chip-variation margin on paths into the block should cover the
block's internal clock and data paths as well, or the chip should time the block flat from the hand-off
netlist and SPEF.

The ``pclk`` tree is small and stays in the APB area near the middle of the south edge. In release run 1 the mean
arrival at the APB port registers is 202.7 ps at SS, 150.5 ps at TT and 122.2 ps at FF, with 6.2 ps of
port-register skew at SS (limit 500 ps). The top's Liberty model gives ``pclk`` an insertion of 151.4 to 192.5 ps
at SS.

Sign-off also finds slow transitions on the top's clock pins at TT. The worst is 137.3 ps against 60 ps, and
107 of 12,666 clock pins are over (release run 1). The worst of them hang on one leaf buffer in the strip that
drives the read and write clocks of two register files (u_free_list2 and link table 3) and 30 flops, and only
that leaf has been traced (see Open items).

Port budgets
============

Each budget is the time outside the block that the chip may use, counted from the mean clock arrival at the
block's registers of that clock. For an input the chip's launching register and its wire to the pin take the
maximum. For an output the wire from the pin and the chip's capturing register, its setup included, take it. The
minimum is 0 on every port, so hold is met when the chip's data changes no earlier than the mean clock arrival.
The block is timed with a BUFx4 (``BUFx4_ASAP7_75t_R``) driving every input, 5 fF on every output and a 320 ps
transition limit. The inside column is what the block keeps after the outside delay and 25 ps of setup
uncertainty, as derived in the Edremit-PB design plan, section Timing budgets.

.. list-table:: Top port budgets (constraints/edremit_pb.sdc, the same in func and shift)
   :header-rows: 1
   :widths: 12 26 22 9 8 13 10

   * - Interface
     - Inputs
     - Outputs
     - Edge
     - Clock
     - Outside, max / min
     - Inside
   * - write
     - ``wr_valid``, ``wr_data``, ``wr_queue``, ``wr_start``, ``wr_end``, ``wr_bytes``
     - ``wr_ready``
     - west
     - ``clk``
     - 300 / 0 ps
     - 508 ps
   * - dequeue and read
     - ``dq_valid``, ``dq_queue``, ``rd_ready``
     - ``dq_ready``, ``rd_valid`` and the other ``rd_*`` fields
     - east
     - ``clk``
     - 375 / 0 ps
     - 433 ps
   * - descriptor
     - ``desc_in_*`` (west)
     - ``desc_out_*`` (east)
     - west, east
     - ``clk``
     - 420 / 0 ps
     - 388 ps
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``prdata``, ``pready``, ``pslverr``
     - south
     - ``pclk``
     - 5,000 / 0 ps
     - 4,975 ps
   * - scan, chains 0 to 38
     - ``scan_en``, ``test_mode``, ``scan_in[38:0]``
     - ``scan_out[38:0]``
     - south
     - ``clk``
     - a fifth of the period, 166 / 0 ps in func and 2,000 / 0 ps in shift
     -
   * - scan, chain 39
     - ``scan_in[39]``
     - ``scan_out[39]``
     - south
     - ``pclk``
     - as chains 0 to 38
     -
   * - resets
     - ``rst_n`` (``clk``), ``presetn`` (``pclk``)
     -
     - south
     - own clock
     - 0 ps, paths bounded to 833 ps, no hold check
     -

All ports but those of APB have a register right at the edge, so no path runs from an input to an output in one
cycle. The descriptor bus has the fixed latency given in the Edremit-PB interface specification, section Dequeues
and reads.

Sign-off does not report slack per interface at the top. In release run 1 the worst setup paths are inside the
block, on the read-return merge chain (-65.6 ps at SS), and the port-register skew above is within its limit. One
port path misses. ``scan_in[39]`` reaches a scan flop of the APB register file with no buffer between, and its
hold misses by 3.7 ps at SS (``u_apb_regs.bundle[139]``) in both modes.

The partition's own constraint set (one set for the four placements, revised once after flat run v12) matters to
the chip only for a flat timing run. Its budgets before and after the revision, with the worst flat slack of each
port over the four placements, are in doc/budget_revision.rst.

Resets
======

``rst_n`` resets the core on ``clk`` and ``presetn`` the APB register file on ``pclk``. Both are active low,
asserted asynchronously at the pin and released inside through a synchronizer on their own clock, so the chip may
drive them from any clock or none. Each reset must stay low for at least five cycles of its clock, with the clock
running. In the table, k is the first rising edge of the reset's clock after the reset falls and m the first
after it rises.

.. list-table:: Each reset on its own (Edremit-PB interface specification, section Resets)
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Ports while asserted
     - ``wr_ready``, ``dq_ready`` and ``rd_valid`` are low after edge k + 1
     - the last APB transfer completes at edge k + 1 of ``pclk``, then ``pready`` is low
   * - Lost
     - every queue, every cell and response in flight, and the error counters
     - a setting written less than 40 ``clk`` plus 10 ``pclk`` cycles before the reset may be lost
   * - Kept
     - the settings (failed-bank masks and injection), which the core takes again from the register file, and
       APB access, which goes on during the reset, apart from the races below
     - the core with its settings, its traffic and its error counters, apart from the races below
   * - After release
     - ``wr_ready`` and ``dq_ready`` rise after edge m + 4 at the earliest, within 100 ``clk`` cycles plus 10
       ``pclk`` cycles after edge m, with all 1,024 cells free
     - ``pready`` rises after edge m + 4 of ``pclk`` at the earliest, within 20 ``pclk`` cycles, once the
       register file has reloaded the settings from the core
   * - Descriptor bus
     - not affected, its latency holds
     - not affected

When both resets are low at some moment, all settings return to 0 on both sides, and software must write the
failed-bank masks again. The order in which the two are asserted and released is free. ``wr_ready`` and
``dq_ready`` then rise within the bounds above counted from the later release, with 30 ``pclk`` cycles in place of
10. A setting written during a core reset alone is in force when ``wr_ready`` and ``dq_ready`` rise.

Two races can also return the settings to 0: a core reset that begins after an APB reset has ended but before
``pready`` has risen, and an APB reset that begins after a core reset has ended but before ``wr_ready`` and
``dq_ready`` have risen. Both sides then agree, and ``wr_ready`` and ``dq_ready`` rise within the bound for both
resets. After either race, software reads the failed-bank masks back and writes them again if they were lost.

In shift mode the tester must hold both resets high, because the retiming flops of the reset synchronizers are on
the scan chains.

Scan and test modes
===================

The block has 40 scan chains, one clock domain to a chain and at most 1,000 flops to a chain. The RTL ties
``scan_out`` to 0, and the flow swaps in scan flops after floorplan and stitches the chains after global placement,
so only the final netlist shifts. Test patterns must come from that netlist.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 20 10 54

   * - Chains
     - Owner
     - Clock
     - Notes
   * - 0 to 23
     - chain k of ``u_partp`` is chain 6p + k
     - ``clk``
     - six a partition, 475 or 476 flops each in release run 1 (about 450 in the plan)
   * - 24 to 38
     - top
     - ``clk``
     - each takes the flops of one clock gate at a time, 811 flops each and 812 on chain 38 in release run 1
   * - 39
     - top
     - ``pclk``
     - the APB register file, 484 flops in release run 1

In release run 1 (c41aa30) the scan shift run (tests/scan/run.sh) traced 24,066 scan flops on 40 chains, the
longest 812 flops, and every chain passed in 876 shifts. 16 flops of the top have no scan.
They are the ten stages of the five two-flop synchronizers in the APB register file and the six stages of the
reset synchronizers that have an asynchronous reset.

.. list-table:: Test modes
   :header-rows: 1
   :widths: 12 12 12 12 12 40

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - ``test_mode``
     - Notes
   * - func
     - 833 ps
     - 10 ns
     - 0
     - 0
     - normal operation
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1
     - ``rst_n`` and ``presetn`` held high, clock gates open

``scan_en`` drives the scan flops' enable and the test enable of every clock gate, so the gates pass the clock
while it is 1. ``test_mode`` reaches only the partitions' ports, where no logic reads it. It is kept so that the
interface is the same in every test mode. The constraints define no capture mode apart from func. Sign-off holds
``scan_en`` and ``test_mode`` constant in each mode, so their own changes are timed only in the flow, with twelve
core cycles (9,996 ps) for setup. The tester must therefore change ``scan_en`` at least 10 ns before the next
clock edge.

The repository has no ATPG flow, so the fault coverage of the chains is not yet measured.

Power
=====

The block has one supply, ``VDD``, and its ground ``VSS``, with pins on the M9 straps. The chip feeds them from
micro-bumps over the block, placed by the block's own bump plan. The static drop from the bumps to any cell must
stay within 3% per rail, of which 2.5% is in the top grid and 0.5% inside each partition, because all of the
block's current flows through the top grid and the two drops add. Drop in the package and above the bumps is
outside this budget.

.. list-table:: IR drop shares per rail (typical supply 0.70 V)
   :header-rows: 1
   :widths: 14 10 10 44 22

   * - Level
     - Share
     - Limit
     - Figure
     - Run
   * - top
     - 2.5%
     - 17.5 mV
     - VDD 1.87% (13.1 mV) passes, VSS 2.66% (18.6 mV) fails, both worst at ``clkbuf_leaf_101_clk_regs`` in
       the strip (x = 222.9 um, y = 18.6 um on VDD and 18.4 um on VSS)
     - release run 1 (c41aa30), sign-off ir
   * - partition
     - 0.5%
     - 3.5 mV
     - VDD 0.29% (2.0 mV), VSS 0.30% (2.13 mV), both pass
     - release run 1 (c41aa30), sign-off ir
   * - block
     - 3%
     - 21 mV
     - not measured as a whole
     -

The top's figures come from sign-off on the routed top with the present bump plan and grid, at its power at TT,
with each partition drawing the 45.76 mW of its own run through the top grid. VSS misses its share at that leaf
buffer, which drives the read and write clocks of two register files (u_free_list2 and link table 3) and 30
flops.

Bump plan
---------

The plan is computed from the floorplan, and the grid and the sign-off feed points are written from the same
plan (``make edremit_pb-bumps`` writes signoff/edremit_pb.bumps.toml).

.. list-table:: Bump plan (as used at sign-off in release run 1, c41aa30)
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - ``VDD``
     - ``VSS``
   * - Columns
     - x = 25 + 50k um, seven columns
     - x = 50 + 50k um, seven columns
   * - Rows in the strip, shared by both rails
     - y = 18.96 um (through the register files) and 58.97 um (through the logic above)
     - the same
   * - Rows over the partitions
     - y = 108.97, 158.97, 208.97, 258.97 and 308.97 um
     - y = 83.97, 133.97, 183.97, 233.97 and 283.97 um
   * - Bumps
     - 49
     - 49
   * - Pad
     - 16 um
     - 16 um

In the strip's rows the pads of the two rails are 25 um apart centre to centre, which leaves 9 um between pads.
Elsewhere the nearest pads of the two rails are 35.4 um apart. The package's bump rule must allow the 25 um
spacing. The hand-off abstract of release run 1 carries the M9 straps of this plan.

Note that the grid has two M9 straps of the rail under each pad (x = column - 3.5 and + 3.5 um), not the three
that pdn.tcl asks for. pdngen drops the middle strap without a message, as the floorplans of v14 and the abstract
of release run 1 show. The committed feed-point file (588 points, three on each of the two straps under each pad)
was written from the grid as built, and sign-off fed each rail at its 294 points. Why the middle strap is dropped
has not been traced.

Power figures
-------------

Sign-off of release run 1 read 289.21 mW at TT for the whole block, on the bench's sustained workload. That is
the top's own share plus four times the 45.76 mW that the partition's sign-off read in the same run (v12's
107.4 mW counted the partitions as drawing nothing). The SRAM share rests on the kit's abstract models and is an
estimate (about 194 mW with all macros clocked every cycle), as derived in the Edremit-PB design plan, section
SRAM power.

Routing layers
==============

.. list-table:: Layers by level (flow settings and grid scripts)
   :header-rows: 1
   :widths: 14 18 16 52

   * - Level
     - Signals
     - Clocks
     - Power
   * - partition
     - M2 to M6
     - M4 to M6
     - M1 and M2 rails, M5 straps over cells and banks, M6 straps as its supply pins
   * - top
     - M2 to M7
     - M4 to M7
     - M1 and M2 rails, M5 and M6 straps over the strip (M6 in line with the partitions' M6 pins), M7 pairs on a
       10.8 um pitch over the whole block, M8 straps of 2.0 um on a 10 um pitch per rail, and pairs of 2.0 um
       M9 straps under each bump column
   * - chip
     - none over the block
     - none
     - bumps only

M8 and M9 carry no signal. The banks and register files block the layers below M5 over their area, and the top's
global routing keeps 25% of M2 and M3 and 10% of M4 to M7 in reserve. Over the block nothing is left to the chip,
so chip wires must end at the pins on the edges (M4 and M6 on the west and east, M5 on the south).

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``, so every layer from M1 to M9 is
obstructed over the outline. In the abstract of release run 1 the obstruction runs from y = 0 to 322.160 um of
the 324.270 um height, which leaves a narrow band along the north edge open. The chip should keep out of that band
as well, because it has not been checked.

Hand-off views
==============

``make views`` writes both levels' sets into build/handoff/LEVEL from the final databases. The partition's set
comes from PART_VARIANT and the top's from TOP_VARIANT, built on the partition views in PART_VIEWS. The target
warns when the top was built on other partition views than the ones it hands off. The top's views are what the
chip uses, and the partition's views serve only a flat timing run.

.. list-table:: Hand-off views and their targets
   :header-rows: 1
   :widths: 14 28 26 32

   * - View
     - Target (partition, top)
     - Files (top)
     - Source
   * - LEF
     - ``pb_partition-views``, ``edremit_pb-views-handoff``
     - ``edremit_pb.lef``
     - the slow session on the final database, obstructions bloated over used layers
   * - Liberty
     - the same
     - ``edremit_pb_{slow,typ,fast}.lib``
     - one corner a session, no driving cell on ``clk`` and ``pclk``
   * - Netlist
     - ``pb_partition-handoff``, ``edremit_pb-handoff``
     - ``edremit_pb.v``
     - ORFS ``6_final.v``, without fill and tap cells
   * - SPEF
     - the same
     - ``edremit_pb_{slow,typ,fast}.spef``
     - ORFS ``6_final.spef``, the same file for every corner, since the kit has one set of extraction rules
   * - GDS
     - the same
     - ``edremit_pb.gds``
     - ORFS ``6_final.gds``, with the partitions' layout merged
   * - SDC
     - ``pb_partition-handoff-sdc``, ``edremit_pb-handoff-sdc``
     - ``edremit_pb_{func,shift}_{slow,typ,fast}.sdc``
     - ``write_sdc`` on the final database, read back and compared by scripts/handoff_sdc_check.py

The partition's files have the same names with ``pb_partition``. Each Liberty file holds one corner, because a
model written with several corners loaded carried the slow clock to output into the fast view. The SDC is written
for each corner as well as each mode, because the port budgets count from the register nearest the mean clock
arrival, and that register differs by corner. In release run 1 the hand-off SDC gave the same worst slack, TNS
and failing endpoints as the flow's SDC in every path group, mode and corner, in 72 group rows for the partition
and 84 for the top.

The hand-off SDC names a register clock pin inside the level as the budgets' reference, so it must be read with
that level's netlist. It sets its own units and on-chip variation analysis. Recovery and removal checks and clock
gating checks are timer settings, not SDC, and the chip's timer must turn them on.

Release run 1 made both sets from its own databases, with the top built on the partition's views of the same
run. They are the views of a design that is not signed off.

Flat timing
-----------

``make flat`` times the block flat through the four partitions, func and shift at SS and FF, from both levels'
netlists and SPEF, and writes per-instance reports and the excerpt kept in runs/flat-excerpt.rst (``make
flat-excerpt``). For a flat run of its own, the chip reads each level's netlist, links the top, and reads the
partition's SPEF once per instance path (``u_part0`` to ``u_part3``). The macros are timed by their Liberty models.

Estimates
=========

.. list-table:: What the hand-off figures rest on
   :header-rows: 1
   :widths: 30 70

   * - Figure or view
     - Why it is an estimate
   * - Timing through a bank or a register file
     - The kit's ``fakeram_256x64``, ``fakeregfile_64x64`` and ``fakeregfile_128x64`` have a typical Liberty view
       only, so their arcs take a 10% derate at both corners in place of 5%. The flat excerpt marks such paths.
       In release run 1 none of the worst paths by instance passes through one, but the top's worst hold path
       at FF (-24.9 ps at sign-off and flat) ends at the write mask input of a link table register file.
   * - SRAM and register file power, and the IR drop that follows from it
     - The same typical-only models (about 6.6 mW for each register file at the top's sign-off). The top's
       power and IR drop also count each partition at the 45.76 mW of its own run.
   * - The partition's timing model at the top
     - Against the flat run of release run 1, the model promises more setup slack on every input bus but
       ``wr_data`` and less on the outputs that the top captures. On ``rsp_data`` out of ``u_part0`` it reads
       -65.6 ps at SS where the flat run reads -47.8 ps, and on ``wr_data`` into ``u_part3`` 1.6 ps against
       1.7 ps. For hold at FF it reads -11.4 ps on ``wr_data`` into ``u_part0`` where the flat run reads
       -23.9 ps, so the top's sign-off understates that miss. The table by bus and instance is in
       doc/budget_revision.rst, section Timing model against the flat run. Flat timing is the reference.
   * - The top's own Liberty model
     - Written from the top of release run 1, which was built on the partition's views of the same run. It has
       not been compared with flat timing, and its clock tree paths for ``clk`` are not consistent (see Arrival
       and insertion).

Open items
==========

Nothing is signed off. Each open sign-off item stands in signoff/pending with its figure, quoted here as that file
states it.

.. list-table:: Pending sign-off items (signoff/pending)
   :header-rows: 1
   :widths: 22 78

   * - Key
     - State
   * - ``pb_partition:slack``
     - release run 1 (c41aa30), the same as p5 (07a6d6b): setup -32.0 ps at SS on 56 endpoints (wr_data into
       wr_data_q 22 to -32.0 ps, u_decoder.plan_q 9 to -29.7 ps, syndrome_nonzero 6 to -27.3 ps, wr_data_q into
       the banks' write data 17 to -19.0 ps, 2 others), hold -16.7 ps at FF on 50 (wr_data_q 21 to -16.7 ps,
       inject_pattern_q 27 to -11.7 ps, inject_bank_q 2 to -8.5 ps), -1.9 ps at SS and -0.8 ps at TT on 3 and 1
       wr_data_q; on wr_data the setup and hold misses sit on early and late clock leaves, and three attempts
       missed: the register move (runs/part-route-5.rst), the timing ECO p5eco2 (runs/part-eco-2.rst) and the
       leaves judged on global routing (runs/part-clock-1.rst)
   * - ``pb_partition:electrical``
     - release run 1 (c41aa30), as p5: slew 0.368 ns against 0.32 ns on 5 pins at SS
   * - ``pb_partition:clocks``
     - release run 1 (c41aa30), as p5: port-register skew 43.0 ps at SS against 41.65 ps, 1 of 1,375
       (u_desc_stage.out_data[56]); p4 passed at 37.7 ps
   * - ``edremit_pb:ir``
     - release run 1 (c41aa30): VSS 2.66% against 2.5% at clkbuf_leaf_101_clk_regs (222.9, 18.4 um), the leaf
       buffer that drives the read and write clocks of two register files; VDD 1.87% passes (v12: 4.54% and
       8.68%)
   * - ``edremit_pb:slack``
     - release run 1 (c41aa30): setup -65.6 ps at SS (u_part0 rsp_data through the read-return merge chain,
       1,553 endpoints), hold -24.9 ps at FF (queue manager link table write mask, 50 endpoints) and -3.7 ps at
       SS (scan_in[39], 1 endpoint)
   * - ``edremit_pb:clocks``
     - release run 1 (c41aa30): clock slew at TT 137.3 ps against 60 ps on 107 pins, worst
       u_free_list2/write_index[2] on clknet_leaf_101_clk_regs, one BUFx24 that drives the read and write clocks
       of two register files (u_free_list2 and link table 3) and 30 flops (post_cts.tcl hangs each register file
       on its nearest register leaf). Port-register skew passes
   * - ``edremit_pb:electrical``
     - release run 1 (c41aa30): slew over 0.32 ns on 67 pins at SS, worst 0.492 ns at u_part1/wr_data[510]
       (broadcast hop 1, 89 um for one BUFx6f); scan_in[39] reaches logic with no buffer
   * - ``edremit_pb:routing``
     - release run 1 (c41aa30): detailed routing stopped at its 16-iteration cap with 54 violations, 42 of them
       in the strip at x = 220 to 240 um, y = 40 to 60 um (APB register file counters and pclk beside broadcast
       and merge nets); sign-off reads 45
   * - ``edremit_pb:drc``
     - release run 1 (c41aa30): 7 markers (M4.S.1, M4.S.2, V4.S.1-2-3), the same spots as the detailed router's
       violations
   * - ``edremit_pb:lvs``
     - release run 1 (c41aa30): 8 shorts, the same spots as the detailed router's violations
   * - ``edremit_pb:levels``
     - the partition has no passing sign-off run yet
   * - ``flat``
     - release run 1 (c41aa30, base with base): func setup -59.2 ps at SS (592 endpoints; worst in the top's
       queue manager, transport_queue[0] to lookup_first[3]; the merge chain out of u_part0 -47.8 ps; inside
       each partition -23.2 ps on u_decoder.plan_q), hold -24.9 ps at FF (73 endpoints; wr_data into u_part0
       -23.9 ps); shift setup +188.0 ps at SS, hold -3.7 ps at SS (scan_in[39])

Because neither level passes in release run 1, ``signoff run --release`` was not run on it and no release has
been tagged.

What the chip provides
======================

* ``clk`` at 833 ps and ``pclk`` at 10 ns, both running during resets, and both at 10 ns in shift mode.
* Its interface registers clocked at the block's mean register arrival (544.4 ps after the ``clk`` pin at SS in
  release run 1), or the difference taken from the port budgets.
* ``rst_n`` and ``presetn`` from any source, each held low for at least five cycles of its clock with the clocks
  running, and both held high in shift mode.
* ``scan_en`` and ``test_mode`` at 0 in functional operation, the 40 chains connected to the test controller, and
  ``scan_en`` changed at least 10 ns before the next clock edge.
* Inputs within their budgets and driven at least as strongly as a BUFx4, and outputs loaded with no more than
  5 fF before the chip's first buffer.
* The ingress pipe on the west edge, the traffic manager on the east edge and an APB3 master on the south edge.
* Micro-bumps for ``VDD`` and ``VSS`` at the block's bump plan, a package rule that allows 25 um between pads of
  the two rails, and no chip routing over the block.
* Software that writes the failed-bank masks again after both resets have been low together, and that reads them
  back after either race of the two resets (Resets) and writes them again if they were lost.
