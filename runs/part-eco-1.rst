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

``signoff run signoff/pb_partition.toml --only timing -D part=...p4eco2`` (build/signoff/p4eco2-timing)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row pb_partition:electrical: remove the row
    OPEN  slack        setup/func/SS: -0.07713 ns, wr_data[177] to wr_data_q[177]$_DFF_P_/D; 130 of 6461 endpoints miss
                       hold/func/FF: -0.010993 ns, wr_data[263] to wr_data_q[263]$_DFF_P_/D; 74 of 6461 endpoints miss
    FAIL  clocks       port_skew/func/SS/clk: 0.04167 ns (at most 0.04165), inject_pattern_q[62]$_DFF_P_/CLK at 0.4043,
                       mean 0.3626; 2 of 1375 port registers over
    PASS  parasitics, corners, exceptions, constrained, sdc

The slew miss is gone. Rerouting every net moved the clock wires too, and two port registers came out 0.02 ps
beyond the skew limit (p4: 37.7 ps); setup at SS read 2.8 ps worse and hold at FF 4.2 ps worse than the ECO's
own session, which estimates the changed nets from placement. The worst setup path::

    rsp_data[477]$_DFF_P_/CLK (reference)    0.3907
    input external delay                     0.5500    0.9407
    wr_data[177] (in)                        0.0375    0.9782
    hold7401/Y (BUFx2_ASAP7_75t_R)           0.0976    1.0758   20.3 fF, 169 ps edge
    input447/Y (BUFx2_ASAP7_75t_R)           0.1008    1.1766
    wr_data_q[177]$_DFF_P_/CLK (capture)               1.1482   after the 833 ps edge
    setup -0.0237, uncertainty -0.0250                 1.0995   required

The capturing register is clocked 75 ps before the reference (about 35 ps of it the late derate on the reference
and the early one on the capture, the rest skew between the two leaves), and the input takes 236 ps through a
hold buffer and the port buffer: the 550 ps budget leaves 283 ps inside, and the path with setup and uncertainty
needs 360.
