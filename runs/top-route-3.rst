=====================================================
Top: designed write broadcast and merge chain (v13)
=====================================================

In v12 the two 512-bit buses across the strip were left to the placer and to repair. The placer sees each
broadcast bit as one net of five pins, so the last ingress register can sit anywhere inside the span of its
four partition pins at no cost in wire length. It sat at the west end (x = 99 um), and one BUFx16f drove about
350 um of low-metal wire to ``u_part1`` to ``u_part3``, with edges up to 1.67 ns. The merge chain's ORs did stand
beside their pins, but each OR2x2 drove a whole 89 um hop, and ``u_part0``'s output buffer drove the first one::

     1   37.1594    0.3072    0.5393    0.8330 ^ u_part0/rsp_data[263] (pb_partition)
     1   34.0008    0.2326    0.2397    1.0727 ^ u_read_return.g_merge[1].u_merge/_246_/Y (OR2x2_ASAP7_75t_L)
     1   31.4939    0.2144    0.1858    1.2585 ^ u_read_return.g_merge[2].u_merge/_246_/Y (OR2x2_ASAP7_75t_L)

Repair did not act on either, because the flow's estimates saw far less load than sign-off's extraction did.
On a sample of 300 nets of 40 um and more in v12, the extracted capacitance was 1.37 times the placement
estimate (median; a quarter of the nets above 1.72), and the merge hops above carry 31 to 37 fF, about twice
the estimate. The clock estimate erred the other way. The padding brought every branch to 653 ps at 51 ohm/um,
but sign-off read the top's registers at a mean of 558.6 ps and the partitions' port registers at 607 to
624 ps, so every path from a partition to the strip lost about 50 ps of skew.

Run v13 (from 05ade55, 8 threads from placement on) changed three things:

- ``flow/edremit_pb/buses.tcl``, after global placement: the placer's buffers come off both buses (2,035),
  each broadcast register goes to the middle of its four pins with a root buffer there and a repeater
  (BUFx6f) between each pair of partitions, each merge OR goes beside its partition's pin, and each of
  ``u_part0``'s bits gets a repeater at its pin.
- ``flow/edremit_pb/layer_rc.tcl``: the platform's wire capacitance times 1.4 in every estimate, and clock
  wires estimated as M5. Slew and capacitance repair keep a 20% margin.
- The new bump plan and strip grid (runs/top-ir-1.rst), and the HB delay cells freed for hold repair.

The tree was built with the partition branch at 621.7 ps and the other branches padded to 618 to 633 ps. The
tree step inserted 2,767 hold buffers, and its setup repair ended at -26.0 ps in the flow's estimate. Global
routing did not converge, though:

.. list-table::
   :header-rows: 1

   * - Extra rounds
     - v12 congested edges (overflow)
     - v13 congested edges (overflow)
   * - 5
     - 884 (1,169)
     - 9,796 (19,181)
   * - 10
     - 0 after 8 rounds
     - 3,123 (8,051)
   * - 15
     - \-
     - 4,370 (7,560)
   * - 20
     - \-
     - 3,556 (8,882)

The run was stopped after 20 rounds. Almost every congested edge is horizontal, in a column from x = 100 to
140 um down the whole strip, over the tail table and link banks 0 and 1, and the edges name the broadcast's
root nets at y = 11 um, 65 um below the row where their buffers stand. The bus cells were packed into the
strip's top 14 rows (3.8 um), so the 1,500 or so horizontal bus wires at any point of the strip all started
in those rows, and the router pushed the overflow down among the register files. The grid was not the cause:
the routing resources per layer match v12's within 2%.

v13b (f70db99 and later, 8 threads) spread the bus cells over 40 rows for the merge chain and 150 for the
broadcast, and v13c (6 threads) kept every bus row above the register files (40 and 100 rows, the lowest at
y = 42 um; buses.tcl now stops if a row would reach them). Both were stopped in global routing:

.. list-table::
   :header-rows: 1

   * - Extra rounds
     - v13
     - v13b
     - v13c
   * - 5
     - 9,796 (19,181)
     - 3,305 (11,653)
     - 3,505 (13,115)
   * - 10
     - 3,123 (8,051)
     - 2,519 (7,699)
     - 2,629 (7,759)
   * - 15
     - 4,370 (7,560)
     - 3,799 (6,935)
     - 3,850 (6,878)
   * - 20
     - 3,556 (8,882)
     - 3,175 (7,293)
     - 3,216 (7,147)
   * - 25
     - \-
     - 10,974 (16,234)
     - \-

Congested edges, with the overflow summed over them in brackets. Spreading the rows cut the first rounds' overflow
by a third, but neither run converged, and the hot region stayed where it was: horizontal edges at x = 80 to
160 um, y = 0 to 80 um (2,011 of v13c's 3,216 below y = 40 um), naming the broadcast's root nets, its west
repeaters' nets and the merge hops. Keeping the rows above the register files did not move it, so the cause is
not where the cells stand but how many horizontal wires cross that column. Every broadcast bit now runs a root
net from the middle of the strip to its west repeater, so that column carries the root nets, the west
repeaters' nets to ``u_part0`` and ``u_part1`` and the merge hops at once, over register files that take M1 to
M4 under half of it. The post-tree setup repair stood at -39.2 ps (v13c) and -20.6 ps (v13b) in the flow's
estimate, on ``u_read_return.rd_data`` and ``u_part0/wr_data``, and the tree's step inserted 2,697 and 1,742
hold buffers, so timing was near its target. Routing, not timing, stops this design of the buses.

Not run: detailed routing, sign-off and flat timing on any v13 run; the new grid's drop is therefore known only
from the estimate in runs/top-ir-1.rst. For the next attempt, the broadcast root can sit at the west repeater's
end (a chain west to east, one repeater under each partition, as the merge chain runs east), which halves the
horizontal wire per bit in the middle column, or the buses can take M6 and M7 by a layer range of their own.
