================================
Partition: timing ECO on p4
================================

The partition's base run was rebuilt at 84df570 (the sources of a34a4b4; the RTL since then differs in comments
only) with 8 threads into ``base``: 25,577 cells, the same count as p4, and the same mean port-register clock
arrival at SS (``pb_partition_slow.latency`` 332.2 ps), so it stands for p4 here. ORFS's final report gave setup
-75.0 ps at SS and hold -14.2 ps.

The ECO stage (``make pb_partition-eco PART_VARIANT=NAME PART_ECO_SOURCE=base``, flow/scripts/eco.tcl) reads the
routed database with its extracted parasitics for each corner, repairs slew and hold (setup waits on the port
budget revision), legalises only the new and resized cells, routes and writes the fill stage of a new variant,
after which ORFS writes its final report and GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Route after repair
     - Hold at FF, ECO's session
     - Routing violations
     - Result
   * - p4eco
     - changed nets only (49)
     - -16.4 to -6.8 ps, 25 hold buffers and one slew buffer
     - 308 left after 64 iterations (shorts and spacing by the west inputs and the bank clock gates); the first
       route stopped with DRT-1231 on ``syndrome_s0[58]`` and ran again
     - not usable: the script went on to GDS; it now stops on any violation left
   * - p4eco2
     - every signal net from the new guides (27,025)
     - the same repair
     - 0 after 5 iterations
     - ORFS final report: setup -73.3 ps, hold -8.6 ps

The hold left at FF is on ``wr_data`` into ``wr_data_q`` (``wr_data_q[263]``): the same input misses setup at SS
by 75 ps, so the repair cannot add delay there (RSZ-0064). The scan-input hold of p4 (-16.4 ps,
``syndrome_data[382]``) is repaired. Both wait on the budget revision.

The check that the ECO stops with violations left was run on p4eco's route report, which it fails (308
violations).
