==================================================================
Partition: SLVT in the threshold stage, SLVT delay cells (pv1 to pv3)
==================================================================

p7vt2 (runs/part-eco-3.rst) missed only slack: setup -13.2 ps at SS on 31 endpoints and hold -4.4 ps at FF on 5
(-3.2 ps at SS on 2). Its sign-off reports, read with both corners' slacks per endpoint from sign-off's own
extraction (an sta session on build/signoff's layout and SPEF, one corner at a time), gave three groups:

- ``mask_2[6]`` into ``syndrome_nonzero[6]`` (-13.2 ps), with 76 ps of hold at FF: every cell of the path was
  LVT already, and the threshold stage of p7vt2 did not load SLVT.
- The injection registers and eight ``wr_data_q`` bits: setup -8.8 to -0.6 ps at SS with 4 to 14 ps of hold at
  FF. Their data paths are the input buffer and five or six RVT BUFx2 and HB1xp67 that hold repair put there;
  the threshold stage kept 15 ps of hold room, which none of these cells had.
- Six ``wr_data_q`` bits missing hold (-4.4 to -0.7 ps at FF; ``wr_data_q[92]`` and ``[496]`` -3.2 ps at
  SS) with 15 to 108 ps of setup: their cells were RVT, the slowest flavour loaded, so no swap could slow them.

Every endpoint of the second and third groups had a window left: setup at SS plus hold at FF was +1.0 ps
(``wr_data_q[4]``) to +20.0 ps. The window closes because a delay chain's delay grows more from FF to SS than
the clock arrivals it is compared with. The kit's SLVT delay cells change less between corners than the RVT
ones (cell_rise at the same index of the Liberty tables, FF to SS, read by a script from the kit's files):

.. list-table::
   :header-rows: 1

   * - Cell
     - SLVT
     - LVT
     - RVT
   * - BUFx2
     - 15.7 to 27.2 ps (1.74)
     - 17.7 to 32.5 ps (1.84)
     - 20.8 to 41.2 ps (1.98)
   * - HB1xp67
     - 13.3 to 23.3 ps (1.75)
     - 15.1 to 28.0 ps (1.85)
     - 17.9 to 35.6 ps (1.99)

So one RVT BUFx2 swapped to SLVT gives about 14.7 ps of setup at SS (with the 5% late derate) for 4.9 ps of
hold at FF, and the window grows by the difference. SLVT is allowed up to 35% of a level's cells.

Changes
-------

- ``eco_flavours.tcl`` reads the LEF of each flavour that the ECO variant lists (ASAP7_USE_VT) and the source
  database lacks; ``flow/pb_partition/flow.mk`` runs the ECO stages, the views and the hand-off with
  PART_ECO_VT = LVT RVT SLVT, so that their Liberty, LEF and GDS include SLVT. The flow's own stages keep LVT and
  RVT.
- ``eco_vt.tcl`` judges the hold room (setup pass) and the setup room (hold pass) after each swap, on the same
  extraction as sign-off, and undoes a swap that leaves less; a setup path takes no more swaps once it meets
  the margin. The partition's defaults became a setup margin of 3 ps and hold and setup rooms of 3 and 5 ps.
- ``eco.tcl`` takes ECO_REPAIR = none, which leaves the resizer's hold repair out so that only
  ``eco_hold.tcl`` inserts delay cells.

pv1: the threshold stage with SLVT on p7vt2
-------------------------------------------

::

    make -f flow/pb_partition/flow.mk pb_partition-eco-vt PART_VARIANT=pv1 PART_VT_SOURCE=p7vt2 \
      PART_VT_SIGNOFF=<p7vt2's sign-off run> PART_VT_HOLD_ROOM=3 PART_VT_SETUP_MARGIN=3 PART_VT_HOLD_MARGIN=2

    eco_vt: _28160_ from OR4x1_ASAP7_75t_L to OR4x1_ASAP7_75t_SL for syndrome_nonzero[6]$_DFF_P_/D
            (setup -13.179 ps, hold 76.3 to 74.2 ps)
    eco_vt: slow setup 3.058 ps, hold -3.912 ps
    eco_vt: fast setup 88.968 ps, hold -3.430 ps
    eco_vt: 48 gates swapped
    eco_vt: 5 hold endpoints still miss

Two OR4x1 to SLVT closed ``syndrome_nonzero[6]``; 34 RVT delay cells went to LVT and 12 LVT ones to SLVT on the
injection and ``wr_data_q`` paths. Sign-off timing (``--only timing``): every setup check met, hold unchanged
(-4.4 ps at FF on 5, -3.2 ps at SS on 2), since the hold misses had no slower flavour.

pe2 and pv2: SLVT delay cells, then the threshold stage again
-------------------------------------------------------------

pe2 is the hold ECO on pv1 (sign-off's extraction of p7vt2, the same wires) with HB1xp67_ASAP7_75t_SL as the
delay cell where setup keeps 15 ps, then every net rerouted from the kept global routes: 4 HB4xp67 from the
resizer and 10 HB1xp67 SLVT cells, clean after eight iterations (9,919, 2,435, 1,921, 78, 13, 12, 12, 1, 0) in
about 35 minutes at 8 threads. pv2 is the threshold stage on pe2's sign-off extraction (11 swaps). Its sign-off
timing met every setup check and missed hold on two endpoints only: ``wr_data[496]`` to ``wr_data_q[496]``,
-3.6 ps at SS, -2.6 at TT, -1.8 at FF, and ``wr_data_q[92]``.

Neither path had a delay cell: both are the input buffer alone. In pe2's session the resizer's hold repair
started at -3.912 ps on ``wr_data_q[92]``, and after ten iterations with no cell added or resized the worst was
another endpoint; ``eco_hold.tcl`` then saw both above its 5 ps margin. Sign-off read the path as before. The
resizer's trial edits and the parasitics of the nets they touched were not traced; pe3 leaves the resizer out.

pe3 and pv3
-----------

pe3 is the hold ECO on pv2 (sign-off's extraction of pe2) with ECO_REPAIR = none, so that ``eco_hold.tcl``
alone put an SLVT HB1xp67 ahead of each endpoint within 5 ps of hold where setup kept 15 ps::

    make -f flow/pb_partition/flow.mk pb_partition-eco PART_VARIANT=pe3 PART_ECO_SOURCE=pv2 \
      PART_ECO_SIGNOFF=<pe2's extraction> PART_ECO_REPAIR=none PART_ECO_HOLD_CELL=HB1xp67_ASAP7_75t_SL \
      PART_ECO_HOLD_ROOM=15 PART_THREADS=8

    eco: before slow setup 3.1 ps, hold -4.3 ps
    eco_hold: round 0, 21 endpoints within 5 ps of hold, 11 delay cells inserted, 10 left
    eco: repaired slow setup 3.1 ps, hold 5.2 ps
    eco: repaired fast setup 90.4 ps, hold 2.2 ps

The ten left had less than 15 ps of setup and at least 2.2 ps of hold. The route from the kept global routes
was clean after eight iterations (9,867, 2,468, 1,830, 76, 11, 11, 1, 0), about 37 minutes at 8 threads. pv3,
the threshold stage on pe3's sign-off extraction with a setup room of 5 ps::

    eco_vt: hold8102 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for inject_pattern_q[58]$_DFF_P_/D
            (hold 1.725 ps, setup 29.2 ps)
    eco_vt: slow setup 2.615 ps, hold 5.868 ps
    eco_vt: fast setup 87.704 ps, hold 1.451 ps
    eco_vt: 9 gates swapped
    eco_vt: 0 hold endpoints still miss

Sign-off
--------

The first sign-off of pv3 failed slack only on its pending row (``nothing fails under the pending row
pb_partition:slack: remove the row``); the row was removed and the run repeated with ``--record``
(``signoff run signoff/pb_partition.toml -j 8 --record -D part=.../pv3``, build/signoff/pb_partition)::

    PASS  slack        36 of 36 items passed, 76 s
    PASS  clocks       10 of 10 items passed, 454 s
    PASS  drc          3 of 3 items passed, 526 s
    SIGNOFF PASS pb_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Class at sign-off
     - p7vt2
     - pv3
   * - Setup at SS / TT / FF
     - -13.2 ps, 31 endpoints / - / -
     - +1.5 ps / +60.2 ps / +89.8 ps
   * - Hold at FF / SS / TT
     - -4.4 ps, 5 endpoints / -3.2 ps, 2 / -
     - +1.7 ps / +6.5 ps / +6.2 ps
   * - Port-register skew (limit 41.65 ps)
     - 36.0 ps
     - 35.6 ps
   * - Slew at SS (limit 320 ps)
     - 273.9 ps
     - 272.2 ps, no pin over
   * - Clock slew at TT (limit 60 ps)
     - 43.6 ps
     - 44.3 ps
   * - Static IR drop
     - 0.29% / 0.31%
     - 0.31% (worst rail)
   * - Power at TT
     - 45.80 mW
     - 45.80 mW
   * - Cells placed, utilization
     - 25,546, 56.3%
     - 25,571, 56.7%

The run was repeated once more on a copy of pv3 under build/, named by a relative path as ``make signoff``
names it (``-D part=build/pb_partition/results/asap7/pb_partition/pv3``), with the same verdict and figures:
given by an absolute path outside the project, the results were not among the run's recorded inputs, and the
top's levels check found no run that had judged the partition's GDS (runs/top-route-10.rst).

pv3 is the partition of record. From p7vt2 it has 25 more delay cells (14 in pe2, 11 in pe3) and 68 threshold
swaps (48, 11 and 9 in pv1, pv2 and pv3).

Flat timing on sign-off's extraction
------------------------------------

``scripts/flat_timing.sh`` takes ``--top-signoff`` and ``--part-signoff`` (make flat: FLAT_TOP_SIGNOFF,
FLAT_PART_SIGNOFF), which read a sign-off run's ``layout/final.v`` and its SPEF of the corner. Sign-off's SPEF
names the divider ``|`` while the flat netlist keeps slashes in its names; read so, 5,579 of the top's drivers
found no parasitics. The script reads a copy whose DIVIDER line names ``/``. On v19eco6 with p7vt2, func at SS,
it gave the same slacks as the flow's SPEF to 0.1 ps (setup -6.6 ps on 36 endpoints; inside the partitions -6.6
to -6.2, into them +5.4 to +44.8, the top's own paths -3.7), and func at FF hold +1.7 ps, as before. The flat run
now also reports the top's own worst path: at SS it is ``desc_in_data[5]`` into ``u_desc_west.out_data[5]``, a
port path whose budget counts from the mean clock arrival over every register, the partitions' included:
552.3 ps flat against 543.7 ps over the top's own registers (553.0 ps on v19eco7 with pv3).
