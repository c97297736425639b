==================================================================
Partition: the register far from its leaf buffer (p8, p8b, p8c)
==================================================================

The partition's port-register skew failed in release run 1 on one register, ``u_desc_stage.out_data[56]``,
43.0 ps after the port registers' mean at SS against 41.65 ps, and it was the partition's worst clock slew at TT
too (54.4 ps against 60). p7 (runs/part-route-6.rst) had it at 44.0 ps.

Cause
=====

In release run 1's database the register stands at (31.6, 54.5 um) on ``clknet_leaf_32_clk_regs``, whose
BUFx24 is at (32.8, 16.2 um): 39.5 um (Manhattan) from its leaf buffer, 20 um beyond the leaf's other 29 sinks
(all within y = 4.9 to 34.3 um). The tree builder's clusters are bounded at 25 um (``CTS_CLUSTER_DIAMETER``), and
this one register was left outside. A scan of every leaf net of the release run's tree for flops more than 25 um
from their leaf buffer found 18 in 6 leaves, 7 of them beyond 30 um and only this one beyond 35 um.

Attempts
========

``flow/scripts/leaf_reach.tcl`` moves a flop that stands more than ``CTS_LEAF_REACH`` um from its leaf buffer
onto the leaf net of the same tree whose buffer is nearest, if that one is within the reach. All three variants
start from release run 1's placement and rerun the tree and global route, with p7's post_grt.tcl (threads: p8 2
and 3, p8b 2 and 2, p8c 3 and 3). p8c was routed and finished with 12 threads.

- p8: reach 30 um, ahead of port_skew.tcl. Seven registers moved (``out_data[190]``, ``[125]``, ``[127]``,
  ``[56]`` and ``wr_data_q[311]``, ``[278]``, ``[265]``). Stopped after global route.
- p8b: reach 35 um, ahead of port_skew.tcl. Only ``out_data[56]`` moved, to ``clknet_leaf_27_clk_regs``
  (13.7 um). Stopped after global route.
- p8c: reach 35 um, after port_skew.tcl, so that port_skew.tcl's leaf moves are those of release run 1 (its
  worst leaf 56.1 ps, as there). The same single move. Routed, finished and signed off::

      signoff run signoff/pb_partition.toml -j 8 -D part=build/pb_partition/results/asap7/pb_partition/p8c --out build/signoff/p8c

.. list-table::
   :header-rows: 1

   * - Figure
     - p7 (no move)
     - p8
     - p8b
     - p8c
   * - Setup after global route (flow estimate)
     - -48.9 ps, 51 endpoints
     - -62.6 ps, 122
     - -58.8 ps, 87
     - -58.8 ps, 87
   * - Hold after global route (flow estimate)
     - -1.0 ps, 1 endpoint
     - -44.2 ps, 205
     - -17.3 ps, 98
     - -17.3 ps, 98
   * - Hold buffers, tree step
     - 2,569 (release run 1's tree)
     - 2,609
     - 2,556
     - 2,556
   * - Sign-off setup at SS
     - -36.1 ps, 65 endpoints
     - \-
     - \-
     - -47.6 ps, 91 (``mask_2[2]`` to ``syndrome_nonzero[6]``)
   * - Sign-off hold at FF
     - -17.5 ps, 67 endpoints
     - \-
     - \-
     - -30.6 ps, 152 (``wr_data[19]`` to ``wr_data_q[19]``)
   * - Sign-off port-register skew at SS (limit 41.65 ps)
     - 44.0 ps, 1 register over
     - \-
     - \-
     - 45.5 ps, 36 over (``bank_addr_q[0]``, mean 363.5 ps against p7's 356.4)
   * - Sign-off slew at SS
     - 0 pins over, worst 272 ps
     - \-
     - \-
     - 0 pins over, worst 319 ps

p8b and p8c gave the same figures after global routing to the last digit, so the order against port_skew.tcl did
not matter; the one moved register did, or the tree step's thread count (p7's tree is release run 1's, built
with 14 threads), which these runs do not separate. Once routed, the south leaves as a whole came out later
(mean 7 ps later, 36 registers of the south leaves over the limit), the way runs/part-clock-1.rst saw the south
net of ``clkbuf_2_0__f_clk_regs`` move by 21 ps with no change to it.

Result
======

Each variant is worse than p7 in setup and hold, and p8c is worse in port skew too, so none is kept.
``leaf_reach.tcl`` stays in the repository and in post_cts.tcl behind ``CTS_LEAF_REACH``, which neither level
sets. This is the fourth attempt on the partition's clock leaves (after part-clock-1's p6 and p6b); the port-skew
class stays open with p7's figure. A fix needs a south net whose route and delay stay put between global and
detailed routing, which none of the runs so far has had.

Not checked
===========

p8 and p8b stopped after global route. For p8c every sign-off check ran; the views were written, and no top was
run on them. Which register of p8c's ``clknet_leaf_27_clk_regs`` arrival ``out_data[56]`` took was not read out.
