=====================================================================
Top on the partition of record: v19eco7 to v19eco9, levels and macros
=====================================================================

The partition of record became pv3 (runs/part-eco-4.rst), which signs off. The top's wiring stays that of
v19eco5 (runs/top-route-9.rst); each variant below changes only cell flavours, the partition's layout merged
into the GDS, or the partition's abstract in the database.

v19eco7: the GDS merged again
-----------------------------

v19eco7 is v19eco6's database with pv3's layout merged (``make -f flow/edremit_pb/flow.mk edremit_pb-gds``).
Its sign-off (``--out build/signoff/v19eco7``, stopped after these checks) passed slack at every corner and
failed one item::

    FAIL  macros       14 of 15 items passed, 230 s
            fail lef/pb_partition: 2 differences from the LEF that the layout was made with: the obstructions
            on SLVTN, the obstructions on SLVTP

pv3 holds SLVT cells, so ``write_abstract_lef`` puts an obstruction over the whole block on SLVTN and SLVTP as
it does on the other implant layers; the top was laid out on a LEF without them. ``refresh_block_lef.tcl``,
now the first step of ``edremit_pb-gds``, adds to the partition's master in the top's database the
obstructions that the final LEF has and the master lacks, after checking that the size and all 1,654 signal
pin shapes are the same; any other difference stops it (run once with p7vt2's LEF on a refreshed database, it
stopped on the SLVTP obstruction that LEF does not have)::

    refresh_block_lef: pb_partition, 1654 pin shapes the same
    refresh_block_lef: obstruction on SLVTN added
    refresh_block_lef: obstruction on SLVTP added

Flat timing of v19eco7 with pv3 (make flat) missed by 0.7 ps at SS on the top's own paths (5 endpoints,
``desc_in_data[5]`` into ``u_desc_west.out_data[5]``, which the top's sign-off read at +6.1 ps) and by 0.2 ps
at FF on one path into ``u_part1`` (``u_steer/part_wr_valid[1]`` into ``bank_addr_q[3]``, which the top's
sign-off read through the partition's view at +11.7 ps).

v19eco8: the threshold stage with a setup pass
----------------------------------------------

Flat timing counts the top's port budgets from the mean clock arrival over every register (553.0 ps on
v19eco7 with pv3), the partitions' included; the top's sign-off counts them over its own registers (543.7 ps
flat). ``edremit_pb-eco-vt`` now takes TOP_VT_SETUP_MARGIN and TOP_VT_HOLD_ROOM, and in its setup pass a cell
whose output reaches a partition's input keeps the block margin (20 ps) of hold too. v19eco8 is v19eco7 after
the stage with a setup margin of 10 ps, from v19eco6's sign-off extraction (the same wires)::

    make -f flow/edremit_pb/flow.mk edremit_pb-eco-vt TOP_VARIANT=v19eco8 TOP_VT_SOURCE=v19eco7 \
      TOP_VT_SIGNOFF=<v19eco6's sign-off run> TOP_VT_SETUP_MARGIN=10 PART_VIEWS=<pv3>

    eco_vt: hold28374 from HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L for u_desc_west.out_data[5]$_DFF_P_/D
            (setup 6.386 ps, hold 23.5 to 17.9 ps)
    eco_vt: u_read_return.rd_data[501]$_DFFE_PP_/D left, setup 6.427 ps, no cell with 3 ps of hold to swap
    eco_vt: u_steer/part_wr_valid[1]$_SDFF_PN0_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for
            u_part1/wr_valid (hold 11.696 ps, setup 362.5 ps)
    eco_vt: slow setup 6.427 ps, hold 22.796 ps
    eco_vt: 24 gates swapped

Its sign-off (``--record``, build/signoff/edremit_pb) gave ``SIGNOFF FAIL edremit_pb (not signed off): 27
passed; failed: levels; open: size``, with macros passing. Levels failed with ``pb_partition: no run of its own
has judged this GDS``: the partition's passing run had been given the results folder by an absolute path
outside the project, and its report.json lists as inputs only files under the project, so the GDS was not
among them. With the results copied under build/ and named by a relative path, as ``make signoff`` names them,
the run lists ``build/pb_partition/results/asap7/pb_partition/pv3/6_final.odb`` and the other layout files.
Flat timing of v19eco8: hold met everywhere (into ``u_part1`` +13.1 ps), setup at SS -0.7 ps on 3 of the top's
own endpoints (``rd_ready`` into ``u_read_return.rd_data[501]``), where every cell was LVT.

v19eco9: SLVT at the top
------------------------

``flow/edremit_pb/flow.mk`` gives the ECO stages, the GDS merge and the hand-off TOP_ECO_VT = LVT RVT SLVT, as
the partition's do. v19eco9 is the stage again on v19eco8::

    eco_vt: _64132_ from OA21x2_ASAP7_75t_L to OA21x2_ASAP7_75t_SL for u_read_return.rd_data[501]$_DFFE_PP_/D
            (setup 6.427 ps, hold 34.5 to 33.4 ps)
    eco_vt: slow setup 10.069 ps, hold 22.796 ps
    eco_vt: fast setup 170.247 ps, hold 2.768 ps
    eco_vt: 5 gates swapped

Flat timing of v19eco9 with pv3 (runs/flat-excerpt-v19eco9.rst) passes in func and shift at SS and FF:
setup at SS +2.9 ps, hold at FF +3.2 ps (the top's own paths), inside the partitions setup +10.3 ps and hold
+4.2 ps, into them setup at least +20.1 ps and hold at least +7.3 ps.

The partition's views against flat timing
-----------------------------------------

The view reads hold into ``u_part1/wr_valid`` 11.9 ps better than flat timing (v19eco7). Timed in the
partition alone on pv3's sign-off extraction at FF, with the view's SDC (no driving cell on ``clk``) and an
input delay of 0 on ``wr_valid``, the path into ``bank_addr_q[3]`` needs 228.8 ps after the clock with the
SDC's derates and 213.0 ps with them set to 1.0, each with 8 ps of clock uncertainty. ``write_timing_model``
in the same session gave 205.00310 ps as the hold constraint of ``wr_valid`` both times: the view is the
nominal timing, without the 5% early and late derates (15.8 ps here) and without the uncertainty, which the top
adds. So the top's threshold ECO keeps 20 ps of hold at the partitions' input pins, now in its setup pass too.

Sign-off of v19eco9
-------------------

The partition's passing run was repeated on a copy of pv3 under build/ (runs/part-eco-4.rst), and
``signoff run signoff/edremit_pb.toml --only levels`` on v19eco9 then passed (``pb_partition
build/signoff/pb_partition/report.json says PASS``). The whole run, ``signoff run signoff/edremit_pb.toml -j 11
--record -D top=build/edremit_pb/results/asap7/edremit_pb/v19eco9 -D
part=build/pb_partition/results/asap7/pb_partition/pv3``, gave::

    OPEN  size         1 of 2 items passed
            fail cells: 51448 cells (at most 48000), buffers and ties aside; 32000 planned [open: ...]
    PASS  macros       15 of 15 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 1739 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN edremit_pb (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt,
    faults, record

.. list-table::
   :header-rows: 1

   * - Class at sign-off
     - v19eco6 (on p7vt2)
     - v19eco9 (on pv3)
   * - Setup at SS / TT / FF
     - +6.1 / +115.9 / +170.7 ps
     - +9.8 / +116.3 / +170.7 ps
   * - Hold at FF / TT / SS
     - +3.2 / +12.7 / +22.8 ps
     - +3.2 / +12.7 / +22.8 ps
   * - Slew at SS, clock slew at TT
     - 302.2 ps, 52.6 ps
     - 302.2 ps, 52.6 ps
   * - Port-register skew, the largest over the corners
     - 29.6 ps
     - 29.6 ps
   * - IR drop VDD / VSS
     - 1.65% / 1.51%
     - 1.65% / 1.51%
   * - Power at TT
     - 107.8 mW, the partitions not counted
     - 291.1 mW, the partitions counted through their passing run
   * - Verdict
     - OPEN: size, levels
     - OPEN: size

The top's own checks on v19eco9 with pv3, run by hand: scan shift (40 chains, 981 shifts), the four-state run,
figures.sh (5 SLVT cells, 0.01%; the partitions' clk pins within 2.6 ps) and make flat pass. ``make views`` on
the pair wrote both hand-off sets and their SDC comparisons passed (72 and 84 group rows); the top's slow
Liberty model still gives ``clk`` a max_clock_tree_path below its min (241.6 against 493.2 ps, rising).
