===========================================================
Top route 5: merge register stage and the release misses
===========================================================

Run v15 took the top from synthesis to GDS at 69c76a4 on the partition of release run 1 (its views in
``build/pb_partition/results/asap7/pb_partition/base`` of that run), 8 threads to global route and 14 for the
detailed route::

    make -f flow/edremit_pb/flow.mk edremit_pb-grt   TOP_VARIANT=v15 TOP_THREADS=8  PART_VIEWS=...
    make -f flow/edremit_pb/flow.mk edremit_pb-route TOP_VARIANT=v15 TOP_THREADS=14 PART_VIEWS=...
    make -f flow/edremit_pb/flow.mk edremit_pb-final TOP_VARIANT=v15 TOP_THREADS=14 PART_VIEWS=...
    signoff run signoff/edremit_pb.toml -D top=build/edremit_pb/results/asap7/edremit_pb/v15 -D part=... --out build/signoff/v15

It answers the top's misses of release run 1, each at its cause.

Merge chain (setup -65.6 ps)
  The read return now registers the merge at eight lanes: ``u_part0`` to ``u_part2`` are ORed in a chain and
  registered beside ``u_part2``, ``u_part3`` is registered beside its own pins, and the two registers are ORed on
  the way to the return buffer. The read latency goes from 11 to 12 cycles (the limit) and the return buffer from
  12 to 13 places. The gates of the two registers take their enable from the tag stages. The plan change went
  through a review of its own (design review M1 to M6).

Clock edges at the register files (137.3 ps at TT, and the worst VSS drop)
  Each register file now gets a BUFx12f of its own beside its clock pins, fed from the input of the nearest
  register leaf's buffer (``post_cts.tcl``, ``CTS_DETACHED_DRIVER``), in place of hanging both clock pins on the
  leaf itself.

Broadcast hop 1 (67 pins over the slew limit, 0.492 ns)
  63 bits had kept the INVx4 and INVx5 of synthesis as the driver of hop 1. ``buses.tcl`` now makes the first hop's
  driver an INVx8 (``TOP_BUS_SOURCE_INVERTER``).

``scan_in[39]`` (no port buffer, hold -3.7 ps at SS)
  Every top scan input that reaches its chain without a buffer now gets one at its port, and the port's net is held
  so that repair does not take the buffer out again. The first try held the buffer itself, which kept
  ``global_connect`` off its supply pins and then stopped hold repair at ``scan_in[27]`` (RSZ-3009).

Routing violations in the APB area (42 of 54)
  ``density.tcl`` caps the global placer's density at 40% over x = 205 to 245 um, y = 35 to 65 um, and
  ``buses.tcl`` removes the blockage before legalisation. The APB cluster moved west instead of spreading: at
  global placement its densest 10 um squares were x = 190 to 200 um, y = 50 to 70 um at 61% and 64%, where the
  first placement of v15 without the cap had 58% to 61% at x = 190 to 230 um.

Also in this run: the repairs after the tree and after global routing keep 30 ps of setup margin
(``SETUP_SLACK_MARGIN``), because sign-off read the queue manager 38 ps or more below the global route's figure
in release run 1.

Two flow faults turned up on the way. ``remove_buffers``, given the bus buffers by name, reported 18,270
buffers removed where 2,038 were named (release run 1: 18,119 for 2,035), so it takes out more than the buses'
buffers, and repair after placement buffers the design again; this is left as it was. A placement buffer inside
the first merge link's module stayed after it, passed for a link, and took the place of ``u_part0``'s repeater;
the merge walk in ``buses.tcl`` now goes through buffers to the gate, and the first buffer becomes the repeater.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure, after global route
     - Release run 1
     - v15
   * - Setup WNS / TNS at SS (flow estimate)
     - -20.7 ps / -287.1 ns
     - -23.5 ps / -1,328.2 ns
   * - Worst setup path
     - merge chain from ``u_part0``
     - ``rd_ready`` to the ``rd_data`` load enable (530 flops)
   * - Pins over the 320 ps slew limit
     - 43 (hop 1 into ``u_part1``, to 619 ps)
     - 1 (``u_part3/wr_data[114]``, 429 ps)
   * - Hold buffers, tree step and global route step
     - 1,764 and 1
     - 2,733 and 239
   * - Global route overflow
     - 0
     - 0 after 10 extra rounds

The worst setup path at global route is now the read port's ``rd_ready`` (375 ps outside budget), which fans out
to the load enable of 530 ``rd_data`` flops. The merge registers added 1,577 flops, and the tree step inserted
969 more hold buffers than in release run 1; where they stand was not traced.

Detailed route and sign-off
---------------------------

The detailed route ran at 14 threads from 07:08 UTC with the 16-iteration cap. It starts from more violations
than release run 1 and comes down more slowly (violations at the end of each iteration)::

    v15:        0: 45965   1: 15767   2: 14916   3: 4242   4: 2662   5: 1875   6: 1559   7: 1297
                8: 965     9: 745    10: 483    11: 317
    release 1:  0: 41493   1: 13542   2: 11573   3: 2392   4: 1288   5: 780    6: 516    7: 374
                8: 261     9: 218    10: 82     11: 66  ... 15: 54

    v15 (cont.): 12: 288   13: 216   14: 143   15: 127   16: 111

The route was not stopped with the session as intended: it finished its sixteenth iteration at 111 violations and
wrote its database at 10:19 UTC, and ORFS's final stage then stopped in its report, so v15 still has no GDS and no
sign-off. Of the 111 violations (``5_route_drc.rpt`` of v15, counted by 10 um square), 81 lie at x = 200 to 210 um,
y = 60 to 70 um and 18 just north of it, 8 at x = 190 to 200 um and 3 elsewhere: the place where the cap had moved
the APB cluster, beside the merge registers under ``u_part2``. 40 of the nets named in them are
``u_apb_regs.bundle`` bits, 17 merge link nets and 11 broadcast nets.

In a box there (x = 195 to 215 um, y = 60 to 80 um) the cells, fillers left out, cover 54% of the area with 19.4
pins per um2; in release run 1's hotspot they cover 56% with 17.1 pins per um2, and in a box at x = 140 to 180 um,
y = 40 to 80 um that routes clean 51% with 21.2 (v15: 50% and 19.6). So neither cell nor pin density alone sets the
APB area apart; what does was not found.
What it shows: the density cap moved the APB cluster instead of spreading it, and the route converged more slowly
than release run 1's (127 violations against 57 after sixteen iterations), so the cap is not a fix for C13, and
the flow no longer uses it (config.mk keeps density.tcl for another region). The
merge stage, the register files' clock drivers, the hop-1 driver and the scan input buffers are judged here only at
global routing; their sign-off figures need the next routed run.
