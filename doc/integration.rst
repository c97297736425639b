=============================
Edremit-PB integration notes
=============================

Edremit-PB is the packet buffer of one 400 Gb/s pipe of the router, between the ingress pipe and the traffic
manager, ahead of the HBM. It is handed over as one hard block (``edremit_pb``) that contains four placements of
one hardened partition (``pb_partition``) above a strip of top logic and register files along the south edge.
These notes give what the chip needs to place, connect, time, test and power the block. The behaviour at the
ports is specified in the Edremit-PB interface specification, and the design in the Edremit-PB design plan.

The block is not signed off (see Open items). The figures below come from the top's routed run v12 (84df570),
which was built on the partition's base run (p4, rebuilt at 84df570), and from the partition's run p5 (07a6d6b,
revised budgets). No top has yet been routed on p5's views. Each figure names its run, and the run records are in
runs/.

Outline
=======

The block is placed unrotated, with its west edge toward the ingress pipe, its east edge toward the traffic
manager and its south edge toward the APB master, the clock and reset sources and the test controller. The
outline is fixed at RTL freeze (at most 119,300 um2 in the specification's limits).

.. list-table:: Outline (run v12, 84df570, runs/top-route-2.rst)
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
       ``wr_data[511:256]`` above them (y = 3.216 to 81.096 um in v12)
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
     - one group starting 4 um east of the east end of the register file row (about x = 258 to 294 um in v12,
       ``clk`` at 259.98 um and ``pclk`` at 260.41 um)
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
arrival plus the mean insertion below. For example, at SS in v12 a chip register clocked 558.6 ps after the edge
at the block's ``clk`` pin launches against the same reference as the block's own port registers.

.. list-table:: Clock arrival, insertion and skew of ``clk``
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Value
     - Run
   * - Mean arrival at the top's registers, SS
     - 558.6 ps
     - v12 (84df570), sign-off clocks and scripts/figures.sh, runs/top-route-2.rst
   * - Arrival at the top's registers, SS, flat
     - 490.3 to 705.6 ps
     - v12 with base (84df570), flat timing, runs/top-route-2.rst
   * - ``clk`` insertion in the top's Liberty model, SS
     - 464 to 702 ps
     - v12 on base's views, ``make views`` at 5ae1093, runs/handoff-sdc-1.rst
   * - Arrival at the partitions' ``clk`` pins, SS
     - 274.8 ps (``u_part0``) to 292.1 ps (``u_part3``), 17.3 ps apart
     - v12, scripts/figures.sh, runs/top-route-2.rst
   * - Mean arrival at the partitions' registers, SS, flat
     - 590.0 ps (``u_part0``, ``u_part1``), 605.7 ps (``u_part2``), 606.8 ps (``u_part3``)
     - v12 with base, runs/top-route-2.rst
   * - Partition's own mean insertion at its port registers
     - 332.2 ps at SS in base, which v12 read, and 330.9 ps at SS, 265.9 ps at TT and 228.1 ps at FF in p5
     - p4 (a34a4b4), runs/part-route-3.rst, and p5 (07a6d6b), runs/part-route-4.rst
   * - Port-register skew at the top, SS (limit 41.65 ps)
     - 93.1 ps, ``u_read_return.rd_data[246]`` at 651.7 ps against the mean of 558.6 ps, 12 of 1,613 over
     - v12, sign-off clocks, runs/top-route-2.rst
   * - Port-register skew after the top's ECO
     - passes at SS, 42.3 ps at FF (``u_desc_east.out_data[238]``, 7 of 1,613 over)
     - v12eco (1e35e4c), runs/top-route-2.rst
   * - Mean arrival at the top's registers, TT and FF
     - not recorded after extraction (at FF the port reference read about 421.9 ps in the flow's estimate)
     - v12 tree step, runs/top-route-2.rst

The flow padded every clock branch of v12 to 653 ps in its own wire estimate, but the extraction put the top's
registers at 558.6 ps and the partitions' port registers at 607 to 624 ps (runs/top-route-3.rst). Paths from a
partition into the strip lose about 50 ps to that skew. The worst port register over the skew limit is a read
output register on the east edge.

The arrival, insertion and skew of ``pclk`` are not yet measured, because no run records them. The ``pclk`` tree
is small and stays in the APB area near the middle of the south edge.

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

Sign-off has not reported slack per interface at the top. The worst setup paths of v12 are inside the block (the
read-return merge chain), and the measured effect at the ports is the port-register skew above.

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
       APB access, which goes on during the reset
     - the core with its settings, its traffic and its error counters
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
     - six a partition, about 450 flops each in the plan
   * - 24 to 38
     - top
     - ``clk``
     - each takes the flops of one clock gate at a time
   * - 39
     - top
     - ``pclk``
     - the APB register file

On v12 with the base partition, the scan shift run (tests/scan/run.sh) traced 24,066 scan flops on 40 chains, the
longest 812 flops, and every chain passed in 876 shifts (runs/top-route-2.rst). 16 flops of the top have no scan.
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
     - signed off VDD 4.54%, VSS 8.68% with the old bumps and grid, worst at the tail table's register file on
       the strip's south edge
     - v12 (84df570), runs/top-route-2.rst
   * - top
     - 2.5%
     - 17.5 mV
     - estimated VDD 1.46%, VSS 1.91% with the present bump plan and grid, also with 45.76 mW in each partition
     - d9779c9 on v12's placement and power, runs/top-ir-1.rst
   * - partition
     - 0.5%
     - 3.5 mV
     - pass in p5, with no figure recorded, and 0.31% in p4
     - p5 (07a6d6b), runs/part-route-4.rst, and p4 (a34a4b4), runs/part-route-3.rst
   * - block
     - 3%
     - 21 mV
     - not measured as a whole
     -

The top's estimate is not signed off. It rests on v12's placement and power at TT, and no top has been routed with
the present grid.

Bump plan
---------

The plan is computed from the floorplan, and the grid and the sign-off feed points are written from the same
plan (``make edremit_pb-bumps`` writes signoff/edremit_pb.bumps.toml).

.. list-table:: Bump plan (positions on v12's floorplan, runs/top-ir-1.rst)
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
spacing. v12 itself was signed off with the old plan (42 bumps a rail on a plain 50 um grid), and its hand-off
abstract carries the old M9 straps.

Note that the grid has two M9 straps of the rail under each pad (x = column - 3.5 and + 3.5 um), not the three
that pdn.tcl asks for. pdngen drops the middle strap without a message, as the floorplans of v14 and of the
estimate's rebuild show. The estimate above and the committed feed-point file (588 points, three on each of the
two straps under each pad) were both written from the grid as built, so they agree with each other. Why the
middle strap is dropped has not been traced.

Power figures
-------------

Sign-off read 107.4 mW at TT for v12, with the partitions drawing nothing in that run, and 45.76 mW for each
partition in p5. The power of the whole block has not been measured in one run. The SRAM share rests on the kit's
abstract models and is an estimate (about 194 mW with all macros clocked every cycle), as derived in the
Edremit-PB design plan, section SRAM power.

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
       10.8 um pitch over the whole block, M8 straps of 2.0 um on a 10 um pitch per rail, and groups of three
       2.0 um M9 straps under each bump column
   * - chip
     - none over the block
     - none
     - bumps only

M8 and M9 carry no signal. The banks and register files block the layers below M5 over their area, and the top's
global routing keeps 25% of M2 and M3 and 10% of M4 to M7 in reserve. Over the block nothing is left to the chip,
so chip wires must end at the pins on the edges (M4 and M6 on the west and east, M5 on the south).

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``, so every layer from M1 to M9 is
obstructed over the outline. In v12's abstract (5ae1093 set) the obstruction runs from y = 0 to 322.119 um of the
324.270 um height, which leaves a 2.15 um band along the north edge open. The chip should keep out of that band as
well, because it has not been checked.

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
arrival, and that register differs by corner. On p5 and v12 the hand-off SDC gave the same worst slack, TNS and
failing endpoints as the flow's SDC in every path group, mode and corner (runs/handoff-sdc-1.rst, 5ae1093).

The hand-off SDC names a register clock pin inside the level as the budgets' reference, so it must be read with
that level's netlist. It sets its own units and on-chip variation analysis. Recovery and removal checks and clock
gating checks are timer settings, not SDC, and the chip's timer must turn them on.

The set made at 5ae1093 is the p5 partition with the v12 top, which was built on base's views. It is therefore a
demonstration of the views, not a release.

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
       only, so their arcs take a 10% derate at both corners in place of 5%. The flat excerpt marks such paths,
       and none of the worst paths of v12's flat run passes through one.
   * - SRAM and register file power, and the IR drop that follows from it
     - The same typical-only models (about 6.6 mW for each register file in the IR estimate).
   * - Top IR drop with the present grid
     - Estimated on v12's placement and power, not on a routed database (runs/top-ir-1.rst).
   * - The partition's timing model at the top
     - Against flat timing of v12 with base, the model promises more setup slack on every input bus, by 10 to 93 ps
       and by 152, 208 and 174 ps on ``wr_data`` into ``u_part1`` to ``u_part3`` (only ``wr_data`` into
       ``u_part0`` reads 1.5 ps worse). It reads 11 to 39 ps worse on the outputs that the top captures, and hold
       spreads from -17.6 to +63.8 ps. Its setup and hold constraints are scalar, so it cannot see the slow edges
       of the write broadcast at the far partitions. That is the likely cause, not yet confirmed on a single path.
       The top's repair and sign-off run on this model and can understate the ``wr_data`` misses by up to 208 ps
       (doc/budget_revision.rst, section Timing model against the flat run). Flat timing is the reference.
   * - The top's own Liberty model
     - Written from v12, which was built on base's partition views. It has not been compared with flat timing.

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
     - run p5 (07a6d6b, revised budgets): setup -32.0 ps at SS (wr_data to wr_data_q, 56 endpoints), hold -16.7 ps
       at FF (wr_data to wr_data_q, 50 endpoints), -1.9 ps at SS and -0.8 ps at TT on 3 and 1; the revision kept the
       wr_data maximum at 550 ps
   * - ``pb_partition:electrical``
     - run p5 (07a6d6b): slew 0.368 ns against 0.32 ns on 5 pins at SS
   * - ``pb_partition:clocks``
     - run p5 (07a6d6b): port-register skew 43.0 ps at SS against 41.65 ps, 1 of 1,375 (u_desc_stage.out_data[56]);
       p4 passed at 37.7 ps
   * - ``pb_partition:record``
     - runs/signoff.csv is written at the first whole run that passes
   * - ``edremit_pb:ir``
     - v12 (84df570): VDD 4.54%, VSS 8.68% against 2.5%, worst at the tail table register file on the strip south
       edge (97.3, 16.1 um); the strip standard cells read 40 to 57 mV on VSS
   * - ``edremit_pb:slack``
     - v12 (84df570): setup -178.0 ps at SS (u_part0 rsp_data through the read-return merge chain, 3,682
       endpoints), hold -15.4 ps at FF (queue manager scan shift, 21 endpoints); the ECO run v12eco (1e35e4c) signed
       off at -230.5 ps setup (1,950 endpoints) and -32.2 ps hold
   * - ``edremit_pb:clocks``
     - v12 (84df570): port-register skew 93.1 ps at SS against 41.65 ps (u_read_return.rd_data[246], 12 of 1,613
       over)
   * - ``edremit_pb:electrical``
     - v12 (84df570): slew over 0.32 ns on 815 pins at SS, worst 1.671 ns at u_part3/wr_data[469] (write broadcast
       nets of about 350 um from one buffer), one pin over capacitance (101.7 fF against 92.16 fF); v12eco: 421
       pins, worst 1.100 ns
   * - ``edremit_pb:levels``
     - the partition has no passing sign-off run yet
   * - ``edremit_pb:record``
     - runs/signoff.csv is written at the first whole run that passes
   * - ``flat``
     - v12 with the base partition (84df570): func setup -282.4 ps at SS into u_part3 (3,721 endpoints), hold
       -17.7 ps at FF into u_part2 (86 endpoints); shift setup +204.6 ps at SS

Beyond these rows, no top has been routed on p5's views. The three top runs with the designed write broadcast and
merge chain (v13, v13b and v13c, 05ade55 and later) stopped in global routing with 3,556, 3,175 and 3,216
congested edges (runs/top-route-3.rst). Flat timing on the p5 partition and a top built on it has not been run.

What the chip provides
======================

* ``clk`` at 833 ps and ``pclk`` at 10 ns, both running during resets, and both at 10 ns in shift mode.
* Its interface registers clocked at the block's mean register arrival (558.6 ps after the ``clk`` pin at SS in
  v12), or the difference taken from the port budgets.
* ``rst_n`` and ``presetn`` from any source, each held low for at least five cycles of its clock with the clocks
  running, and both held high in shift mode.
* ``scan_en`` and ``test_mode`` at 0 in functional operation, the 40 chains connected to the test controller, and
  ``scan_en`` changed at least 10 ns before the next clock edge.
* Inputs within their budgets and driven at least as strongly as a BUFx4, and outputs loaded with no more than
  5 fF before the chip's first buffer.
* The ingress pipe on the west edge, the traffic manager on the east edge and an APB3 master on the south edge.
* Micro-bumps for ``VDD`` and ``VSS`` at the block's bump plan, a package rule that allows 25 um between pads of
  the two rails, and no chip routing over the block.
* Software that writes the failed-bank masks again after both resets have been low together.
