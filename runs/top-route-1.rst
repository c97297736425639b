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

Runs v7 to v10
==============

v7 (a9beabc) takes the read port register off its clock gate; its placement predates the transition limit, which
its tree step read again with the SDC. v8 (f90faff) starts from synthesis with the limit. v9 is v8's placement with
the port-skew repair moving every out-of-limit leaf in each round, and v10 is v8's floorplan placed at a density
of 0.45 instead of 0.55. All four use the e4302c9 partition's views. Figures are the flow's, at the slow corner
for setup and both corners for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - Overflow at placement
     - Setup after the tree
     - Hold endpoints, buffers
     - Port-register leaves
   * - v7
     - \-
     - 0 after 19 rounds
     - -56.5 ps, 840 endpoints (``rd_data``)
     - 4,293, 8,514 (+5.8 ps)
     - 38.5 ps
   * - v8
     - +0.3 ps, TNS 0
     - 0
     - -59.3 ps, 958 endpoints (``u_part3/wr_data``)
     - 4,035, 11,102 (+10.0 ps)
     - 28.1 ps
   * - v9
     - (v8)
     - (v8)
     - -56.2 ps, 900 endpoints (``rd_data``)
     - 4,063, 11,040 (+10.0 ps)
     - 53.3 ps
   * - v10
     - \-
     - \-
     - -123.4 ps, 849 endpoints (free lists)
     - 5,819
     - 53.7 ps

The lower density spread the dequeue loop and lost 64 ps in it, so v10 was stopped after the tree. The batch
repair of v9 and v10 left leaves further out than the one-leaf rounds of v8 (runs/part-route-3.rst), so the flow is
back to one leaf a round. A late leaf whose parent is a clock gate cannot be moved up, so gated port registers
depend on the gate's own tree.

The read port's miss runs from ``rd_ready`` (375 ps outside) through the load enable to 512 register muxes. In
v7 those registers were clocked 85 ps before the budget's reference register::

                      375.0 1000.0 ^ input external delay
     3   19.3  100.4   60.6 1151.5 v _51604_/Y (AO21x2_ASAP7_75t_L)
     6   17.8   26.5   74.6 1226.1 v place10893/Y (BUFx12f_ASAP7_75t_L)
                27.2    3.2 1373.4 ^ u_read_return.rd_data[233]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -56.3   slack (VIOLATED)

The write broadcast's miss into ``u_part3`` is against the partition view's setup arc at its ``wr_data`` pins,
which includes the partition's own hold buffers on those inputs (the minimum input budget is 0 ps). Both wait on
the budget revision.

Global routing after the tree is the slowest step at the top. A three-round trial on v7's tree database overflowed
by 6,905 (M4 3,616, M2 1,922, M6 1,217), over the link banks between the register files' tops and the partitions
(y = 35 to 50 um, x = 90 to 140 um), and along the response bus where it found free tracks inside ``u_part1``'s
abstract. Thirty rounds brought v7 to no overflow in about 45 minutes, and the repair that follows then ran for
over an hour at global-routing parasitics (-197.6 ps, mostly the broadcast). None of v7 to v9 had finished global
routing when this record was written.

After thirty rounds of global routing on the tree databases, v7 had no overflow, while v8 ended with 65 (M4 50,
M6 13) and v9 with 35 (M6 17, M4 13, M2 5), so the flow stopped both (GRT-0116)::

    Total          5549614       1766045           31.82%             5 /  0 / 65

The last overflows sit at x = 100 to 140 um, over and between the link banks, on the broadcast, the response
chain and the queue manager's nets. The register files take M2 to M4 over 34 um of the strip's 70 um in those
columns. Turning them by 90 degrees would block 8.4 um of height over a wider span instead, which leaves every
column at least 61 um of free height; that is the next floorplan change to judge at global routing. v7's repair at
global-routing parasitics was stopped at -196 ps after more than an hour, before detailed routing.
