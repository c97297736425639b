======================================
Top: static drop, bump plan and grid
======================================

Sign-off on the routed top v12 (84df570) read a static drop of 4.54% on VDD and 8.68% on VSS, against the
top's share of 2.5% (17.5 mV at 0.7 V)::

    Net              : VSS
    Total power      : 1.07e-01 W
    Worstcase IR drop: 6.08e-02 V
    Percentage drop  : 8.68 %

Both worst points are on the tail table's register file (97.3, 16.1 um), and the strip's standard cells read
up to 57 mV on VSS.

Cause
=====

The strip draws nearly all of the top's own power, and its ten register files draw 66 of its 107 mW in a
row along the south edge (y from 2 to 36 um). Three things added up there.

The bumps of each rail were on a 50 um grid, VDD from y = 25 um and VSS from y = 50 um. So the strip had
two rows of VDD bumps and one of VSS, and the VSS current of the south edge ran 48 um north to its row.

Below the bumps, M8 and M9 were 1.6 um straps at a 25 um pitch per rail, and each register file had about
one M7 strap of each rail over it. The file's current (about 9.4 mA) then ran up to 12 um along that one
0.544 um M7 strap to the next M8 strap of its rail.

Each file also had only two M5 straps of each rail over its M4 rails, so the current ran along the M4 rails
and through few vias before it reached M6.

We measured how much the bumps alone explain by feeding v12's grid at every crossing of an M8 and an M9
strap of the rail (a 25 um grid per rail). The drop fell only to 2.72% (VDD) and 2.06% (VSS), so the grid
under M8 had to change as well as the bumps.

Bump plan
=========

Bump columns stay 25 um apart and alternate between the rails (VDD at x = 25 + 50k um, VSS at 50 + 50k um),
so each rail has a column every 50 um. In the strip both rails now share two rows. One runs through the
middle of the register files (y = 19.0 um on v12's floorplan) and one through the middle of the logic above
them (y = 59.0 um). Over the partitions the rows are 25 um apart and alternate between the rails, starting
with VSS at 84.0 um. Each rail has 49 bumps (v12: 42).

Note that in the strip's rows the pads of the two rails are 25 um apart, centre to centre, which leaves
9 um between 16 um pads. Elsewhere the nearest pads of the two rails are 35.4 um apart, as in v12. The
package's bump rule must allow the 25 um spacing.

The plan is computed from the floorplan in flow/edremit_pb/bump_plan.tcl, which the grid script and the
bump script both read. bumps.tcl puts three points, 8 um apart, on every M9 strap of the rail under each
pad, and stops (FLW-0974) if a strap of the other rail lies under a pad. Run on v12's own floorplan, whose
M9 straps follow the old pattern, it stops there as expected::

    [ERROR FLW-0974] bumps: the VDD bump at (25.0, 18.96) has a strap of the other rail under its pad

Grid
====

M1, M2, M5, M6 and the core M7 straps are unchanged, so the strip keeps its M4 and M6 tracks for the write
broadcast and the read return, and M7 over the strip and the partitions is unchanged too.

.. list-table::
   :header-rows: 1

   * - Layer
     - v12
     - Now
   * - M9
     - 1.6 um straps, 25 um pitch per rail
     - three 2.0 um straps, 3.5 um apart, under each bump column (50 um pitch per rail)
   * - M8
     - 1.6 um straps, 25 um pitch per rail
     - 2.0 um straps, 10 um pitch per rail, 3 um between the rails
   * - M7 over a register file
     - core straps only (10.8 um pitch)
     - three 0.544 um pairs at 2.7 um, joined to M6 and M8
   * - M5 over a register file
     - core straps only (two pairs at 5.4 um)
     - five 0.12 um pairs at 1.35 um, 1.1 um or more from both edges, joined to M4 and M6

2.0 um is the greatest width on M8 (MAXWIDTH 2.0), and 1.0 um the spacing that the technology LEF asks of
straps this wide. The M6 to M7 and M7 to M8 vias keep -cut_pitch 0.078 and the M8 to M9 vias 0.114. The
register files' own M5 and M7 straps replace the core straps over them, within their 2 um halo.

Method
======

Every figure below comes from sign-off's own recipe, run on copies in build/ir-c with the scripts of this
change on f70db99. We read the layout
database of the v12 sign-off (build/signoff/v12-tl/layout/final.odb), set sign-off's layer resistances,
gave each instance the power of that sign-off's power/instances.tsv (107.4 mW at TT, from its workload),
turned the bump points into 1.6 um source boxes on M9, and ran analyze_power_grid for each rail. On v12 as
routed this gives 4.54% and 8.68%, the same as sign-off.

For a new grid we removed the supply wiring and the signal wiring from the copy, ran pdngen with the new
pdn.tcl (threads 2), wrote the bump file from that database with bumps.tcl, and analysed it in the same way.
Rebuilt this way with v12's pdn.tcl and bump file, the copy reads 4.54% and 8.68% again, so the rebuild
itself changes nothing.

The partitions draw nothing in the v12 sign-off (``u_part0`` to ``u_part3`` read 0 W in
power/instances.tsv). At the whole sign-off each copy will count with its own run's power, so we also ran
both grids with 45.76 mW in each partition, p5's sign-off power.

Result
======

The worst drop by region, in mV, over standard cells and macros (register files in the strip, the
partitions' supply pins above it). The strip is cut into thirds of the die's width.

.. list-table::
   :header-rows: 1

   * - Region
     - v12, VDD
     - v12, VSS
     - new, VDD
     - new, VSS
     - v12 with partitions, VDD / VSS
     - new with partitions, VDD / VSS
   * - Strip west (tail table, free lists 0 and 1)
     - 31.8
     - 60.8
     - 10.2
     - 9.3
     - 32.3 / 62.0
     - 10.2 / 9.4
   * - Strip centre (link banks, head table)
     - 28.9
     - 56.0
     - 8.7
     - 13.4
     - 29.4 / 57.0
     - 8.7 / 13.4
   * - Strip east (free lists 2 and 3)
     - 25.4
     - 44.6
     - 8.4
     - 5.0
     - 25.9 / 45.5
     - 8.4 / 5.0
   * - u_part0
     - 0.9
     - 1.9
     - 0.1
     - 0.1
     - 14.6 / 13.8
     - 5.8 / 4.3
   * - u_part1
     - 0.9
     - 1.0
     - 0.1
     - 0.0
     - 15.6 / 13.4
     - 5.8 / 5.5
   * - u_part2
     - 0.6
     - 0.7
     - 0.0
     - 0.0
     - 13.6 / 13.3
     - 4.4 / 6.2
   * - u_part3
     - 0.6
     - 0.4
     - 0.0
     - 0.0
     - 10.9 / 9.8
     - 3.4 / 4.6
   * - Whole top
     - 31.8 (4.54%)
     - 60.8 (8.68%)
     - 10.2 (1.46%)
     - 13.4 (1.91%)
     - 32.3 / 62.0 (4.62% / 8.86%)
     - 10.2 / 13.4 (1.46% / 1.91%)

The new worst point is on VSS, among the cells in the 8 um gap between link bank 3 and free list 2
(221.5, 22.1 um). That gap has one M5 and one M7 pair of each rail, and its nearest VSS bump columns are 21 um
away, while a VDD column passes over it. So both rails are fed alike in the strip, but a given spot can
still be nearer the bumps of one of them.

Intermediate steps, on the same method and without partition power:

.. list-table::
   :header-rows: 1

   * - Step
     - VDD
     - VSS
   * - v12 grid, bumps at every M8 and M9 crossing of the rail
     - 2.72%
     - 2.06%
   * - new bump plan, wide M8 and M9, register files' M7
     - 2.07%
     - 2.10%
   * - the same with the middle M9 strap of each group, which pdngen had dropped at 1.0 um spacing
     - 2.01%
     - 2.08%
   * - and the register files' M5 (the design above)
     - 1.46%
     - 1.91%

What is estimated and what is left
==================================

These are estimates on v12's placement and v12's power at TT, and the register files' part of that power
rests on their one typical-only Liberty model (about 6.6 mW each).

We have not routed a top with this grid. The next top run will show whether the register files' M5 and
M7 straps leave enough room for the wiring around their pins and the select logic in the gaps, and the
router's checker and DRC will judge the wide M8 and M9 straps and their vias. A checker run on a window of
the new grid (drt::check_drc over x 80 to 140 um, y 0 to 45 um) ended without a marker and without a
message that it had looked at anything, so we count it as not run.

signoff/edremit_pb.bumps.toml now holds the new plan, written by bumps.tcl from the rebuilt copy of v12.
Its points lie on the new M9 straps, so it does not fit v12's database, and it must be written again by
``make edremit_pb-bumps`` after the next floorplan, which will also catch any change of outline. A sign-off
of v12 itself needs v12's old bump file.
