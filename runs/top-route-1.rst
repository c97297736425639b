=====================================
Top: overflow, clock tree and routing
=====================================

Runs v4 (a8f4b47) and v5/v6 (this commit's RTL, the e4302c9 partition's views) on the top.

Overflow at placement
=====================

The v4 placement overflowed in global routing in two columns, x = 105 to 110 um and 120 to 135 um, over the whole
height of the strip. Counting the nets whose pins span each 5 um column gave about 1,950 crossings at x = 90 to
140 um (the ``u_part0`` response bus on its way to the first merge link, the write broadcast and the dequeue loop),
against 1,500 to 1,700 elsewhere. The link banks ``g_link[0]`` and ``g_link[1]`` stand in those columns and take M2
to M4 over the lower 34 um of the strip, which leaves M6 as the only horizontal layer there.

The platform holds back 25% of every layer. Above M3 the strip's wires are long, straight buses with few pins, so
the top now keeps the 25% on M2 and M3 only and 10% on M4 to M7 (flow/edremit_pb/fastroute.tcl). On the same v4
placement, 30 rounds of ``global_route`` gave:

.. list-table::
   :header-rows: 1

   * - Adjustment M4 to M7
     - Overflow
     - Runtime
   * - 0.25 (platform)
     - 1,088 (M2 400, M4 324, M6 350)
     - 27 min
   * - 0.10
     - 0 after 11 rounds
     - 4 min

The v6 placement, with this setting, routes globally without overflow after 23 rounds (``make
edremit_pb-congestion``)::

    Total          5550007       1565738           28.21%             0 /  0 /  0

Detailed routing on the v6 database is the test of the lower reserve (see below).

Clock tree
==========

v4 left the partitions on the builder's macro tree. The builder then brought the top's register tree to the
partitions' insertion delay with ten delay buffers at its root, and the top's registers were clocked at 650 to
1,100 ps, the east descriptor column last (hold -151 ps after repair, 10,133 endpoints).

The tree is now built in parts (flow/edremit_pb/pre_cts.tcl and post_cts.tcl):

- the builder clocks the strip's registers and clock gates only, with 25 um leaf clusters;
- the four partition ``clk`` pins hang on an H-tree of their own (a root between the middle pins, one buffer
  between each outer pair, one under each pin), which reaches them over repeaters from a buffer beside the clock
  port;
- each descriptor column gets a binary tree of three levels along its height, on repeaters from the same buffer;
- the partitions' registers come latest, at the pins' arrival plus the 328.6 ps in the partition's slow view
  (``pb_partition_slow.latency``, the mean over its 1,375 port registers). Each column, each clock gate's
  registers and the ungated registers are padded with BUFx4 delay cells at their start up to that;
- leaves of port registers more than 15 ps from their clock's mean are moved up the tree or delayed
  (flow/scripts/port_skew.tcl).

The builder balances clock gates against ungated registers, but the gates' own trees come on top, so the 19 gated
groups were 450 to 480 ps against 461 ps for the ungated ones at the platform's wire estimate. A first v5 tree
padded only the strip as a whole and stopped at the repair's buffer limit with 12,295 hold buffers (RSZ-0060).

Run v6 at the slow corner, before and after padding (ps):

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Before
     - After
     - Delay cells
   * - partitions (pins + 328.6)
     - 4 pins
     - 627.3
     - 644.5
     - 1
   * - west descriptor column
     - 257
     - 554.6
     - 648.4
     - 4
   * - east descriptor column
     - 257
     - 426.5
     - 650.5
     - 9
   * - ungated registers
     - 2,826
     - 460.6
     - 614.5
     - 6
   * - 18 gated groups
     - 128 to 530 each
     - 448.0 to 481.6
     - 606.9 to 650.3
     - 5 to 7 each

The padding took its step from the first cell, inserted cells in rounds and overshot by up to 23 ps. It now stops
within half a step of the target and takes back a cell that overshoots; v6 predates that.

Scan chains were stitched by height alone within each half of a strip, so a shift path often crossed from one
gate's tree to another's with no logic between. v5 had 4,309 hold misses on the read return's scan inputs before
repair. The chains now take one gate's flops at a time within each half (flow/edremit_pb/scan_stitch.tcl).

After the tree, v6's repair left (flow's report, slow corner for setup, both corners for hold)::

    final |  420 |  880 |  522 |  4 |  6 | +0.0% |  -63.247 |  -63.2 |  -63.2 |  1 | u_read_return.u_rd_gate.u_icg/ENA
    [INFO RSZ-0046] Found 4105 endpoints with hold violations.
    final |    0 | 12100 |    0 | +1.0% |  5.102 |  0.000 | u_desc_west.out_data[31]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after the tree
     - Hold endpoints before repair
     - Hold after repair
   * - v4
     - -38.5 ps
     - 10,133
     - -151 ps
   * - v5 (partitions on their own branch)
     - -41.6 ps
     - 8,827
     - -33.2 ps, buffer limit
   * - v6 (groups padded, chains by gate)
     - -63.2 ps (one gate enable)
     - 4,105
     - +5.1 ps, 12,100 buffers

The one setup miss is the enable of the read return's clock gate, which is clocked ahead of its registers.

Global routing of v6
====================

v6 routed globally after the tree without overflow, but the repair that follows read 3,096 setup misses at global
routing parasitics, all on the write broadcast into the far partitions::

       0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -406.965 | -39135.7 | -181466.2 | 3096 | u_part3/wr_data[255]

With placement parasitics the same path met by 2 ps, behind one BUFx12f that drove 112 fF to three partitions
and reached ``u_part3`` with a 1.25 ns edge::

     3  112.2   33.7   43.3  795.2 ^ place11413/Y (BUFx12f_ASAP7_75t_R)
              1252.3  418.7 1213.9 ^ u_part3/wr_data[255] (pb_partition)

The partition's timing views give its pins no transition limit, so placement repair never saw the slow edge. The
top SDC now sets the kit's 320 ps limit on every pin (f90faff). v6 was stopped in that repair (-215 ps after
1,400 rounds); v7 takes the read port change and v8 starts from synthesis with the new limit.
