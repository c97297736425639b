=====================================================
Top route 6: v15's changes without the density cap
=====================================================

Run v16 is the top at a1c841c on the partition of release run 1 (its views in
``build/pb_partition/results/asap7/pb_partition/base`` of that run): v15's changes (merge register stage, the
register files' own clock drivers, the INVx8 hop-1 driver, the scan input buffers, 30 ps of setup margin) with the
APB density cap taken out again. 8 threads to global route, 12 for the detailed route::

    make -f flow/edremit_pb/flow.mk edremit_pb-grt   TOP_VARIANT=v16 TOP_THREADS=8  PART_VIEWS=...
    make -f flow/edremit_pb/flow.mk edremit_pb-route TOP_VARIANT=v16 TOP_THREADS=12 PART_VIEWS=...

Synthesis
---------

The top's own logic synthesizes to 55,156 cells (``synth_stat.txt`` of v16, the three kept merge modules
counted), against 50,983 in v12 before the merge register stage, so the block comes to 4 x 16,619 + 55,156 =
121,632 cells, 1.4% over the statement of work's estimate of about 120,000 (design review M3).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure, after global route (flow estimate)
     - Release run 1
     - v15 (APB density cap)
     - v16
   * - Setup WNS / TNS at SS
     - -20.7 ps / -287.1 ns
     - -23.5 ps / -1,328.2 ns
     - +1.0 ps / 0
   * - Worst setup endpoint
     - merge chain from ``u_part0``
     - ``rd_ready`` to the ``rd_data`` load enable
     - ``rd_ready`` to ``u_read_return.rd_data[39]`` (+1.0 ps, repaired with 30 ps of margin)
   * - Hold WNS at the flow's corner
     - \-
     - +6.0 ps
     - +5.2 ps (``desc_in_data[159]`` to ``u_desc_west.out_data[159]``)
   * - Pins over the 320 ps slew limit
     - 43 (hop 1 into ``u_part1``, to 619 ps)
     - 1
     - 0
   * - Hold buffers, tree step and global route step
     - 1,764 and 1
     - 2,733 and 239
     - 1,399 and 197
   * - Global route overflow
     - 0
     - 0 after 10 extra rounds
     - 0 after 6 extra rounds (M2 31%, M3 26%, M4 35%, M5 14%, M6 35%, M7 7%)

Repair after global routing found 1,361 setup endpoints below its 30 ps margin and 293 slew violations, inserted
469 buffers for slew and capacitance, and resized 780 cells (562 of them to another threshold) and inserted 111
buffers for setup. It stopped with RSZ-0062 short of the margin, but every endpoint has positive slack in its
estimate. The tree step's hold buffers are half of v15's; v15's placement differed by the cap, and where the extra
ones stood was not traced.

Placement of the APB area
-------------------------

Without the cap the APB register file's logic sits where release run 1 had it. By 5 um square at global route
(``5_1_grt.odb``, cells without fillers and taps), its flops are at x = 210 to 220 um, y = 45 to 55 um at 54% to 82%,
and the squares around them at 60% to 80%, one at 94% (x = 255 um, y = 55 um). In release run 1 the detailed
route left 42 of its 54 violations at x = 220 to 240 um, y = 40 to 60 um. The same outcome is expected here, since
nothing in v16 changes the APB area.

Detailed route
--------------

The detailed route runs at 12 threads from 13:59 UTC with the 16-iteration cap. Violations at the end of each
iteration, as read when this record was written::

    v16:        0: 46603   1: 16348

It will not finish within this session: sixteen iterations took 3 h 11 min for v15 at 14 threads. v16 therefore has
no final report, GDS or sign-off, and its changes are judged at global routing only.
