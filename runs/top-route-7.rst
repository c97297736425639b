=================================================
Top route 7: the APB logic in a placement region
=================================================

Run v17 is the top with ``apb_region.tcl`` (the APB register file's logic in ``TOP_APB_REGION`` = 230 32 300
62 um, 4,403 cells) and the buses.tcl fix for a leftover placement buffer on a response bit, on release run 1's
partition views. Its flow files equal 4df1938 but for one comment in config.mk. Synthesis and floorplan are
v16's (a1c841c, unchanged since), placement was rerun from ``3_2_place_iop.odb`` with 10 threads, the tree and
global route with 12, the detailed route with 12::

    make -f flow/edremit_pb/flow.mk edremit_pb-grt   TOP_VARIANT=v17 TOP_THREADS=12 PART_VIEWS=...
    make -f flow/edremit_pb/flow.mk edremit_pb-route TOP_VARIANT=v17 TOP_THREADS=12 PART_VIEWS=...

Tree and global route
=====================

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate)
     - v16 (no region)
     - v17 (APB region)
   * - Setup after the tree step's repair
     - -2.7 ps, 575 endpoints under the 30 ps margin
     - -14.4 ps, 1,058 under the margin
   * - Hold buffers, tree step
     - 1,399 (stopped at -1.2 ps)
     - 2,883 (met, +3.5 ps)
   * - Setup WNS / TNS after global route
     - +1.0 ps / 0
     - -7.5 ps / -10.5 ps, 5 endpoints (``wr_valid`` to ``u_ingress.ing_bytes[2]``)
   * - Hold after global route
     - +5.2 ps
     - no violation (+4.9 ps at the end of its repair)
   * - Pins over the 320 ps slew limit
     - 0
     - 2 (``u_part3/wr_data[415]`` and ``[422]``, 372 and 368 ps)
   * - Global route overflow
     - 0 after 6 extra rounds
     - 0 after 9 extra rounds (M2 31%, M3 28%, M4 36%, M5 15%, M6 36%, M7 7%)
   * - Route-guide area at x = 200 to 240, y = 60 to 80 um (v16's hot spot)
     - 41,801 um2
     - 34,973 um2
   * - Route-guide area in the APB region
     - 76,093 um2
     - 79,822 um2 (M4 to M7 up, M2 and M3 down)

Timing was close to v16's and the hot spot of v16 had 16% less guide area, so the detailed route was started.

Detailed route
==============

.. list-table::
   :header-rows: 1

   * - Violations after iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Release run 1
     - 41,493
     - 13,542
     - 11,573
     - 2,392
     - 1,288
     - 780
     - 516
   * - v16
     - 46,603
     - 16,348
     - 16,133
     - 4,917
     - 3,052
     - 2,048
     - (stopped)
   * - v17
     - 53,797
     - 21,639
     - 20,023
     - 8,698
     - 6,913
     - 6,219
     - 5,746

Each iteration took 15 to 22 minutes at 12 threads (release run 1: 4 to 18). v17 was stopped after its sixth
iteration, at 19:40 UTC, since at that rate it could not finish, be signed off and land in the session, and its
threads went to the partition's run p8c (runs/part-clock-2.rst). v17 has no routed database, GDS or sign-off
figures.

Where the violations are
------------------------

The drc report after iteration 5 (``5_route_drc.rpt-5.rpt``) puts 5,689 of the 6,219 violations at y = 60 to 80
um and 5,662 at x = 240 to 280 um, just north of the region's top edge (y = 62 um) under the east half of
``u_part2`` (v16: 1,669 at y = 60 to 80 um, 1,071 at x = 200 to 240 um). By type: 2,632 end-of-line keep-out,
1,768 shorts, 595 metal spacing, 559 cut spacing; by layer M4 2,020, M2 1,604, M3 1,187. The nets named most
often are the read return's: 1,024 markers on ``u_read_return.g_merge_stage.u_merge`` nets, 569 on the merge
links, 399 on the entries' gated-clock leaves, 221 on ``merged_data``; the nets with most markers are select
nets of the read return's output multiplexer (OA211, NAND2 and AO21 gates, 20 or more loads each, at x = 240 to
270, y = 62 to 72 um).

Cell area by kind over x = 186 to 270 um (under ``u_part2``), in 2 um bands, from ``5_1_grt.odb``:

.. list-table::
   :header-rows: 1

   * - Band
     - Release run 1
     - v16
     - v17
   * - y = 72 to 80 um (merge links and registers)
     - 13 to 54%, no merge register
     - 28 to 65%, merge registers 19 to 21%
     - 28 to 50%, merge registers 20 to 23%
   * - y = 62 to 72 um
     - 49 to 57%, APB 18 to 22%
     - 59 to 77%, APB 13 to 24%
     - 50 to 63%, read return entries and multiplexer 13 to 25%, APB none
   * - y = 40 to 62 um
     - 13 to 57%
     - 21 to 66%
     - 35 to 47%, APB 11 to 15%

The region did what it was meant to: the APB logic left the merge band. But the read return's entries (12 x 530
flops) and their output multiplexer, which v16 had spread over y = 40 to 62 um, moved up into the rows just
below the merge registers, and the detailed route failed there instead, three times worse than v16. In both v16
and v17 the merge stage's 1,024 registers and 514 links take 28 to 50% of the band right under ``u_part2`` on
their own, so whatever the placer packs below them (the APB logic in v16, the read return in v17) gives the rows
of highest pin density in the strip. In release run 1, without the merge registers, the same rows held 13 to 54%.

Conclusion
==========

The APB region is not kept: it moved the hot spot and made it worse. The top's config.mk no longer sets
it (v19 below uses ``PRE_GLOBAL_PLACE_TCL`` for a density cap instead), so the APB logic is placed as in v16; ``apb_region.tcl`` stays in the
repository with this record. The buses.tcl fix stays, since it only passes over a buffer that remove_buffers
left. The next run of the top should spread the merge stage itself (its registers are placed one row below each
link inside the same 40 rows, ``TOP_BUS_MERGE_ROWS``) and keep the rows beneath it light, before anything else is
tried on the routing class. v18 and v19 below are the two tries of this session.

Run v18: the merge registers in a band of their own
===================================================

v18 started from v16's pin placement with the flow as it now stands (no APB region) and one change in a scratch
copy, not committed: buses.tcl put each merge register not one row below its link but in a band of its own,
row 40 + (bit mod 20) counted down from the strip's north edge, with the broadcast rows moved down behind it
(``TOP_BUS_MERGE_REGISTER_ROWS`` = 20, ``TOP_BUS_BROADCAST_ROWS`` = 80, so that the lowest bus row stays where it
was; a first start with 40 register rows and 100 broadcast rows stopped in buses.tcl with FLW-0996, the lowest
row at 31.6 um against the register files' 35.8 um). After detailed placement, over x = 186 to 270 um:

.. list-table::
   :header-rows: 1

   * - Band
     - v16
     - v18
   * - y = 72 to 80 um
     - 26 to 63%, merge registers 19 to 21%
     - 6 to 42%, no merge register
   * - y = 62 to 70 um
     - 54 to 72%
     - 83 to 86%, merge registers 13 to 39%, APB 17 to 23%
   * - y = 52 to 60 um
     - 38 to 47%
     - 40 to 52%

The registers took 20 rows instead of sharing 40 with the links, so their band was twice as dense, and the
placer left the APB and other logic where it was beneath them: the rows at y = 62 to 70 um came out denser than
any in v16. v18 was stopped in the tree step, judged at placement, and the change is not in the flow. The
lesson for the next attempt is that the band under the merge stage has to be kept clear of other logic (a
blockage or a region for the merge stage), not only the merge stage spread.

In v16's placement buses.tcl still placed only 1,017 of the 1,024 merge registers (v17's placement: all), so
seven data registers do not follow the pattern that the fix for the leftover buffer covers. Their structure was
not traced.

Run v19: other logic kept out of the merge stage's band
=======================================================

v19 is the flow at 83384a7 with the placer's density capped at 10% over x = 180 to 365, y = 66 to 80 um
(``density.tcl``, ``TOP_SPREAD_REGION`` and ``TOP_SPREAD_DENSITY``; buses.tcl removes the cap after global
placement, before it places the merge cells there), from v16's pin placement, 14 threads::

    make -f flow/edremit_pb/flow.mk edremit_pb-grt TOP_VARIANT=v19 TOP_THREADS=14 PART_VIEWS=...

After detailed placement the rows under ``u_part2`` (x = 186 to 270 um) held 24 to 29% at y = 70 to 80 um (merge
stage only), 7 to 33% at y = 60 to 70 um, and 52 to 63% at y = 48 to 58 um, where the read return and APB logic
went (v16: 54 to 72% at y = 62 to 72 um). Setup +36.6 ps at detailed placement (v16 +46.8 ps).

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate)
     - v16
     - v17
     - v19
   * - Setup after the tree step's repair
     - -2.7 ps
     - -14.4 ps
     - -47.2 ps (``u_read_return.rd_data[304]``), 952 endpoints under the margin
   * - Hold buffers, tree step and global route step
     - 1,399 and 197
     - 2,883 and none
     - 657 and 152
   * - Setup WNS / TNS after global route
     - +1.0 ps / 0
     - -7.5 ps / -10.5 ps
     - -7.6 ps / -36.6 ps, 9 endpoints (``desc_in_data[126]`` to ``u_desc_west.out_data[126]``)
   * - Hold after global route
     - +5.2 ps
     - met
     - -1.7 ps, 9 endpoints
   * - Pins over the slew limit
     - 0
     - 2
     - 3 (``prdata[20]``, ``[22]``, ``[24]``, to 371 ps)
   * - Global route overflow
     - 0 after 6 extra rounds
     - 0 after 9
     - 0 after 4 (total usage 24.7%, M5 11.6%, M7 3.4%)
   * - Route-guide area, x = 200 to 240, y = 60 to 80 um
     - 41,801 um2
     - 34,973 um2
     - 29,437 um2
   * - Route-guide area, x = 240 to 280, y = 60 to 80 um
     - \-
     - 49,057 um2
     - 27,812 um2

The cap is in the flow from this commit on: at global route v19 is the least congested of the three, with timing
about as near as v17's. Its detailed route could not finish, be signed off and land in the session; it was
started at 10 threads only to read its first iteration, which left 36,833 violations (release run 1 41,493, v16
46,603, v17 53,797, each at 12 threads), and it ends with the session. ``5_1_grt.odb`` of v19 is the starting
point for the next one. The three prdata slew pins and the
read return's worse setup after the tree (its logic now stands farther south) are open.

Not checked
===========

No GDS, sign-off, flat timing or own checks for v17. The slack after global routing is the flow's estimate. Why
the tree step inserted twice v16's hold buffers was not traced.
