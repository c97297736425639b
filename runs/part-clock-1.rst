==========================================================
Partition: clock leaves judged on global routing (p6, p6b)
==========================================================

The base of this record is the release run's partition (build of c41aa30, 14 threads), which is p5 again: the
same ORFS final report (setup -46.25 ps, hold -5.81 ps) and the same sign-off, since sign-off's SS.spef equals
the flow's 6_final.spef. The variants p6 and p6b of this record start from its placement and rerun from the
tree with 3 threads. They are not the register move of part-route-5, which used the name p6 before.

Cause
=====

We timed every port register's clock pin in sessions like sign-off's (its Liberty, its SPEF read before and
after the SDC, one corner a session) and matched its figures (-32.0 ps setup, -16.7 ps hold at FF, 43.0 ps
port skew). Against the mean of 357.0 ps at SS, the register tree's leaves fall into three groups:

.. list-table::
   :header-rows: 1

   * - Leaves
     - Driver
     - Offset at SS
     - ``wr_data`` endpoints
   * - 4 to 8, 10, 13 to 16, 21 (north)
     - ``clkbuf_2_2__f_clk_regs``, ``clkbuf_2_3__f_clk_regs``
     - -31 to -16 ps
     - setup misses, down to -32.0 ps (``clkbuf_leaf_8_clk_regs``)
   * - 2, 3, 17 to 20, 26, 27
     - ``clkbuf_2_1__f_clk_regs`` behind two BUFx2 of port_skew.tcl
     - +7 to +11 ps
     - met
   * - 22 to 24, 28 to 33 (south edge)
     - ``clkbuf_2_0__f_clk_regs``
     - +14 to +43 ps
     - hold misses at FF, down to -16.7 ps; ``u_desc_stage.out_data[56]`` at +43.0 ps

The south leaves hang 35 to 54 ps of wire after ``clkbuf_2_0__f_clk_regs/Y``, whose net carries 12 loads and
30 fF, and the slow edge there (152 ps at FF into ``clkbuf_leaf_32_clk_regs``) adds about 12 ps inside the leaf.
The net of ``clkbuf_2_2__f_clk_regs`` takes 22 ps. The placement estimate, with the platform's 51 ohm/um for
clock wires, gives that net 40 ps and puts ``clkbuf_leaf_33_clk_regs`` among the earliest leaves, so
port_skew.tcl delayed the ``clkbuf_2_1__f_clk_regs`` leaves twice and left the south ones alone (its move onto
the parent's input overshot in that estimate and was undone). Global routing on the base's tree, in a session
of our own with the database's routing settings, put the 21 leaves beyond 15 ps within 13 ps of the extraction
(6.6 ps rms). Another session, with pin access and a layer adjustment of 0.25, gave the south net two to three
times its extracted delay, so that estimate is not steady either.

Each endpoint has room for a clock change. With the data paths as they are, and a delay cell taken at 0.55 of
its SS delay at FF, the north leaves need 4 to 32 ps more clock at SS for setup and can take 32 to 56 ps before
their hold at FF runs out (``clkbuf_leaf_8_clk_regs`` needs 32 to 56 ps). The south leaves need to come
earlier by amounts that do not overlap: 1 to 16 ps for ``clkbuf_leaf_24_clk_regs``, 15 to 25 ps for
``clkbuf_leaf_33_clk_regs`` and 17 to 55 ps for ``clkbuf_leaf_32_clk_regs``, so moving their common driver
alone cannot close them. The worst setup registers have 110 to 174 ps to spare on their way on to the banks.

Fix
===

``port_skew_routed.tcl`` runs in the tree step after port_skew.tcl (``PORT_SKEW_ROUTED_LIMIT``, set only for
the partition). It routes globally, estimates from the routes, and moves leaves more than 15 ps from the port
registers' mean, rerouting incrementally after each move.

In p6, the late leaves of one net moved together onto a new BUFx24 at their centroid, fed from the parent's
input net, and each move was judged against the mean as it then stood. A first start of p6 was stopped in the
tree step: it undid the south move for passing -15 ps, and the reroute of the old net left two other leaves on
it 26 and 38 ps late. With the move kept, p6 gave::

    port_skew_routed: worst leaf 34.4 ps from the port registers' mean before
    port_skew_routed: clkbuf_leaf_32_clk_regs from +34.4 to -11.2 ps on port_skew_driver0
    port_skew_routed: clkbuf_leaf_31_clk_regs from -22.5 to +3.0 ps
    port_skew_routed: clkbuf_leaf_4_clk_regs from -20.2 to -1.7 ps
    port_skew_routed: 1 drivers and 34 delay cells added, worst leaf 10.3 ps from the port registers' mean

Each delay raised the mean, against which the next leaves were early, so the north leaves got two delay cells
and the south leaves one after their new driver. Sign-off (build/signoff/p6, timing checks only)::

    OPEN  slack   fail setup/func/SS: -0.0395 ns, wr_data_q[283]$_DFF_P_/QN to g_bank[8].u_bank.u_ram/wd_in[29]; 48 of 6461 endpoints miss
                  fail hold/func/FF: -0.019147 ns, wr_data[0] to wr_data_q[0]$_DFF_P_/D; 211 of 6461 endpoints miss
    OPEN  clocks  fail port_skew/func/SS/clk: 0.062801 ns (at most 0.04165), u_desc_stage.out_data[56]$_DFF_P_/CLK at 0.4247, mean 0.3619; 214 of 1375 port registers over

Once routed, the new driver's feed from ``clkbuf_1_0_0_clk_regs`` made that net 35 fF and 3.7 kOhm, summed
over its segments (8.5 fF and 1.1 kOhm in the base). The driver's input came 58 ps after
``clkbuf_1_0_0_clk_regs/Y`` and its output 56 ps later still, so the south leaves were no earlier than before, and the delay cells after them made them 25 ps
later. The heavier net also slowed ``clkbuf_2_0__f_clk_regs`` by 27 ps, which made its other leaves late
(``wr_data_q[283]`` on ``clkbuf_leaf_25_clk_regs`` 36 ps later, hence the setup miss into bank 8). Global
routing had shown none of this.

p6b keeps one mean, measured before the first move, adds only delay cells and leaves the late leaves alone::

    port_skew_routed: worst leaf 34.4 ps from the port registers' mean before
    port_skew_routed: clkbuf_leaf_32_clk_regs left at +34.4 ps
    port_skew_routed: clkbuf_leaf_4_clk_regs from -36.2 to -13.8 ps
    port_skew_routed: clkbuf_leaf_4_clk_regs from -18.1 to +0.7 ps
    port_skew_routed: 18 delay cells added, worst leaf 29.0 ps from the port registers' mean

Each delay cell still made its siblings earlier, because its input (0.52 fF) is lighter than the leaf's
(2.27 fF), so five north leaves got a second cell. Sign-off (build/signoff/p6b, timing checks only)::

    OPEN  electrical  fail slew/func/SS: 3 pins over; worst syndrome_data[294]$_DFF_P_/D 0.4334 ns (at most 0.32)
    OPEN  slack       fail setup/func/SS: -0.059221 ns, wr_data[196] to wr_data_q[196]$_DFF_P_/D; 113 of 6461 endpoints miss
                      fail output_setup/func/SS: -0.002239 ns, rsp_valid$_SDFF_PN0_/QN to rsp_valid; 1 of 778 endpoints miss
                      fail hold/func/FF: -0.032288 ns, wr_data[28] to wr_data_q[28]$_DFF_P_/D; 92 of 6461 endpoints miss
    OPEN  clocks      fail port_skew/func/SS/clk: 0.065152 ns (at most 0.04165), u_desc_stage.out_data[56]$_DFF_P_/CLK at 0.4212, mean 0.356; 111 of 1375 port registers over
                      fail slew/func/TT: 63.004 ps (at most 60), u_desc_stage.out_data[56]$_DFF_P_/CLK; 1 of 2854 pins over

The setup miss is on the data side now. On the worst path a hold buffer at the pin drives the wire to the
register::

     1   22.9342    0.1900    0.0956    1.0489 ^ hold6765/Y (BUFx2_ASAP7_75t_R)
     1    1.0701    0.0222    0.1108    1.1597 ^ input468/Y (BUFx2_ASAP7_75t_R)
     1    0.6428    0.0113    0.0293    1.1890 ^ hold6766/Y (BUFx2_ASAP7_75t_R)

The path inside takes 259 ps against 193 ps on the base's worst one (``wr_data[213]``), which eats the 29 ps
that the two delay cells added to ``clkbuf_leaf_6_clk_regs``. The south leaves, which p6b did not touch, came out
later than in the base (``u_desc_stage.out_data[56]`` at 421.2 ps against 400.0 ps, with a 63 ps edge at TT),
so their hold and the port skew are worse too. The tree step inserted 2,885 hold buffers against the base's
2,569. We take both for the tree step's hold repair, which judged the delayed leaves with the placement
estimate and changed the routing around the south net, but did not check it.

Neither variant is better than the base in every class, so the base stays the partition of record. What the
two runs show is that the clock tree here moves by more than the windows allow with every new route: the south
net of ``clkbuf_2_0__f_clk_regs`` came out 21 ps later with no change to it, and a feed of 79 um cost 58 ps.
A clock-side fix would need a route that stays put (a non-default rule or a fixed trunk for that net) and a hold
repair that sees the same clock as sign-off, with its delay near the register rather than at the pin.

.. list-table::
   :header-rows: 1

   * - Sign-off class
     - base
     - p6
     - p6b
   * - Setup at SS
     - -32.0 ps, 56 endpoints
     - -39.5 ps, 48 endpoints
     - -59.2 ps, 113 endpoints
   * - Hold at FF
     - -16.7 ps, 50 endpoints
     - -19.1 ps, 211 endpoints
     - -32.3 ps, 92 endpoints
   * - Slew over 320 ps at SS
     - 5 pins, worst 368 ps
     - none, worst 290 ps
     - 3 pins, worst 433 ps
   * - Port-register skew at SS (limit 41.65 ps)
     - 43.0 ps, 1 register over
     - 62.8 ps, 214 over
     - 65.2 ps, 111 over
   * - Hold buffers
     - 5,949
     - 5,658
     - 5,994
   * - Clock cells added after port_skew.tcl
     - none
     - 1 BUFx24, 34 BUFx2
     - 18 BUFx2

Not checked
===========

Only the timing checks (``--only timing``) were run on p6 and p6b; drc, lvs, equivalence, the benches and the
views were not, and no variant replaced the partition of record. Why the slew misses changed (none in p6, 3
in p6b against 5) was not traced. port_skew_routed.tcl in the tree is p6b's; p6's driver move is kept only in
this record.

Both variants are worse than base in setup, hold and port skew, so base stays the partition of record. The step
stays in the tree for the record, switched off: the partition's config.mk does not set ``PORT_SKEW_ROUTED_LIMIT``.
This is the third attempt on the partition's ``wr_data`` misses, after the register move (part-route-5) and the
timing ECO (part-eco-2); each missed, and the pending row keeps base's figures.
