==================================
Partition: timing ECO on p5 (p5eco)
==================================

p5 misses setup at SS by 32.0 ps and hold at FF by 16.7 ps, both on ``wr_data`` into ``wr_data_q``, so it looked as if
one register needed more and less delay at once. Timing every ``wr_data_q`` endpoint at SS and FF on p5's
sign-off extraction showed that the two sets are different registers on different clock leaves. The setup misses
are on the early leaves (registers 92 to 123 um north of their pins, clocked 310 to 318 ps after ``clk`` at SS
against the reference pin's 384.6 ps). The hold misses are on late leaves near the pins, which hang at the far end
of the net of ``clkbuf_2_0__f_clk_regs``. The 56 ps of wire into those leaf buffers does not shrink at FF while the
reference branch, mostly cells, shrinks to 0.55 of its SS delay. The smallest sum of setup and hold slack over the
512 endpoints is +20.0 ps, so every endpoint has a window without a clock change, 13 to 20 ps wide on the late
leaves. With the flow's 10 ps hold margin, 17 endpoints have none, which explains the stalled hold repair of p6.

The ECO stage now repairs setup and hold together and frees the kit's HB delay cells in its own session only
(``ECO_FREE_CELLS``), since synthesis would take them as plain buffers.

p5eco (``make pb_partition-eco PART_VARIANT=p5eco PART_ECO_SOURCE=p5 PART_ECO_SIGNOFF=build/signoff/p5``, 5 threads,
33ce97a)::

    eco: before slow setup -30.7 ps, hold -2.6 ps
    eco: before fast setup 81.6 ps, hold -15.9 ps
    eco: repaired slow setup 5.2 ps, hold -2.6 ps
    eco: repaired fast setup 89.5 ps, hold -15.9 ps
    eco: 27 cells added, 49 resized, 25272 held in place
    eco: 26777 nets to reroute

Hold repair left ``wr_data_q[28]`` at -15.9 ps (RSZ-0064): within the 5 ps margin its window is closed. The fresh
global route of every net took 9 extra rounds, and ORFS's final report then read setup at -100.7 ps (p5: -46.3 ps
in the same report, -32.0 ps at sign-off) and hold at FF at -70.9 ps on ``wr_data[28]`` (p5: -5.8 ps in that report, which reads one extraction for both
corners). The worst setup path shows why::

    clkbuf_2_0__f_clk_regs/Y (BUFx24)         34.82    305.21
    clkbuf_leaf_31_clk_regs/A               95.13    400.34   286.7 ps edge
    clkbuf_leaf_31_clk_regs/Y (BUFx24)        68.06    468.40

In p5 the same stage takes 106.7 ps in all; rerouted, it takes 163.2 ps. The ECO destroyed the clock nets' wires with
the rest, and the new route of that leaf net is far longer. The ECO stage now keeps the wires of every clock net whose
pins did not change, also when it reroutes every signal net.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS
     - Hold at FF
     - Result
   * - p5
     - \-
     - -32.0 ps (sign-off), -46.3 ps (ORFS final)
     - -16.7 ps (sign-off), -5.8 ps (ORFS final)
     - partition of record
   * - p5eco
     - setup and hold repair, HB cells, every net rerouted
     - +5.2 ps in the ECO session, -100.7 ps (ORFS final)
     - -15.9 ps in the session, -70.9 ps (ORFS final)
     - worse than p5, clock leaf rerouted; not signed off

p5eco2 (the clock nets' wires kept, hold margin 2 ps, 3 threads, eco.tcl of this change) repaired the same way in its
session (setup +5.2 ps at SS, hold -15.9 ps at FF, 13 cells added and 49 resized), kept the wires of 271 clock nets
and rerouted the other 26,506 from new guides (12 extra global routing rounds, 0 routing violations). With 2 ps of
margin hold repair still left ``wr_data_q[28]`` at -15.9 ps. ORFS's final report read setup at -18.3 ps at SS
(``wr_data[426]`` to ``wr_data_q[426]``), hold at -14.8 ps at FF and 3 pins over the slew limit.

Sign-off on p5eco2 (``signoff run signoff/pb_partition.toml -D part=.../p5eco2``, build/signoff/p5eco2)::

    OPEN  slack   fail setup/func/SS: -0.020381 ns, wr_data[426] to wr_data_q[426]$_DFF_P_/D; 28 of 6461 endpoints miss
                  fail hold/func/FF: -0.01716 ns, wr_data[28] to wr_data_q[28]$_DFF_P_/D; 62 of 6461 endpoints miss
    OPEN  electrical  fail slew/func/SS: 3 pins over; worst _23931_/A2 0.35 ns (at most 0.32)
    OPEN  clocks  fail port_skew/func/SS/clk: 0.044019 ns (at most 0.04165), u_desc_stage.out_data[56]$_DFF_P_/CLK

.. list-table::
   :header-rows: 1

   * - Class at sign-off
     - p5
     - p5eco2
   * - Setup at SS
     - -32.0 ps, 56 endpoints
     - -20.4 ps, 28 endpoints
   * - Hold at FF
     - -16.7 ps, 50 endpoints
     - -17.2 ps, 62 endpoints
   * - Slew at SS
     - 0.368 ns on 5 pins
     - 0.350 ns on 3 pins
   * - Port-register skew at SS
     - 43.0 ps
     - 44.0 ps

An ECO is kept only if it leaves sign-off better in every class. p5eco2 is better in setup and slew but worse in
hold and port skew, so p5 stays the partition of record and the top keeps p5's views. What is left at FF is the
late leaves' hold: the repair finds no buffer that fits the window within its margin, and the window can be widened
only from the clock side (the late leaves advanced by a driver of their own, or the early ones delayed), which the
ECO stage does not do yet.
