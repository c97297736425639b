=====================================================
Partition: write data registers in the port band (p6)
=====================================================

In p5 every timing miss of the partition is on ``wr_data`` into ``wr_data_q``: -32.0 ps setup at SS and
-16.7 ps hold at FF. A placement query on p5's 6_final.odb shows why the input path is so slow. The 512
``wr_data_q`` registers stand 90.9 um from their pins on average (138.5 um at most), pulled up toward the
banks and the encoder, while the ``rsp_data`` output registers stand 9.1 um from theirs. The input buffer
at the pin then drives 16 fF of wire to the register, with a 134 ps edge, so the path inside takes 180 ps of
the 258 ps that the 550 ps budget leaves::

     1   16.1708    0.1341    0.0853    1.0473 ^ hold7156/Y (BUFx2_ASAP7_75t_R)
     1    0.6421    0.0171    0.0803    1.1277 ^ input488/Y (BUFx2_ASAP7_75t_R)
                    0.0171    0.0001    1.1277 ^ wr_data_q[213]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Run p6 (from f70db99, 8 threads) moved each ``wr_data_q`` register and its input buffer below its own pin
after global placement, spread over 16 rows of the south band, with a script in the hook ahead of the scan
stitching. The kit's HB delay cells were freed from the dont-use list for hold repair. Everything else was
p5's.

The move took the registers 50 um on average, and setup at global route was met (+0.011 ns in the flow's
estimate). The run stopped in global routing, though, and the hold misses grew:

.. list-table::
   :header-rows: 1

   * - Figure
     - p5 (flow, global route)
     - p6 (flow)
   * - Setup after global-route repair
     - met
     - +0.011 ns
   * - Hold after the tree's repair
     - 2,569 hold buffers
     - -68.2 ps left (``wr_data_q[496]``), 25 hold buffers
   * - Hold after global-route repair
     - 5 hold buffers
     - -57.0 ps left (``wr_data_q[217]``), RSZ-0064
   * - Global route after repair
     - 0 overflow
     - GRT-0232, vertical congestion at y = 10 um, x = 20 to 50 um

The congestion sits in the band itself, where 1,024 south-edge pins on M3 and M5 and both register rows now
compete for vertical tracks. The hold misses are the other side of the short path: with the register at its
pin, the data arrives at FF within about 20 ps of the reference, so the capture leaves, which the port skew
step left up to 45 ps from the port registers' mean, need more delay than before. Hold repair inserted almost
nothing in either step and gave no reason. We did not find out why in this session. Synthesis with the HB cells
free also mapped 214 of them as plain buffers, which no run wants.

The move was taken out of the flow again, so the partition of record stays p5, and the dont-use list is the
platform's for the partition. What p6 shows for the next attempt is that the registers belong nearer their
pins than in p5, but not in a dense band: a target of 20 to 30 um, with the leaves of those registers
balanced against the reference, and the hold delay placed by script at the pin.
