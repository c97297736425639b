==============================================
Partition: rebuild with the revised budgets (p5)
==============================================

Run p5 builds the partition from synthesis at 07a6d6b, the first commit with the revised port budgets
(doc/budget_revision.rst), with 8 threads, through GDS and its views (one corner a session), and a whole
``signoff run signoff/pb_partition.toml -D part=...p5`` (build/signoff/p5). It is the same RTL and flow as the
base run (p4); only the budgets table in constraints/pb_partition.sdc differs.

ORFS's final report: setup -46.2 ps at SS, hold -5.8 ps; 25,330 cells, utilization 56.22% (scripts/figures.sh). Views: mean port-register clock arrival 330.9 ps at SS,
265.9 ps at TT and 228.1 ps at FF (p4: 332.2 ps at SS).

Sign-off::

    OPEN  slack        setup/func/SS: -0.032024 ns, wr_data[213] to wr_data_q[213]$_DFF_P_/D; 56 of 6461 endpoints miss,
                       by 0.666 ns in all
                       hold/func/FF: -0.016731 ns, wr_data[28] to wr_data_q[28]$_DFF_P_/D; 50 of 6461 endpoints miss
                       hold/func/SS: -0.001865 ns, wr_data[496] to wr_data_q[496]$_DFF_P_/D; 3 endpoints
                       hold/func/TT: -0.000817 ns, wr_data[496]; 1 endpoint (shift the same)
    OPEN  electrical   slew/func/SS: 5 pins over; worst _25408_/A 0.368 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/clk: 0.043014 ns (at most 0.04165), u_desc_stage.out_data[56]$_DFF_P_/CLK at 0.4,
                       mean 0.357; 1 of 1375 port registers over (TT 41.79 ps, FF 42.01 ps)
    OPEN  record       runs/signoff.csv has no row for pb_partition
    PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
          macros, grid, routing, lvs, drc, parasitics, corners, sdc, constrained, exceptions, power, ir
    figures: synth_cells=16619 die_area_um2=19977 core_area_um2=18606 cell_area_um2=3438.3 power_mw=45.761
    SIGNOFF FAIL pb_partition (not signed off): 24 passed; failed: clocks; open: slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - p4 (old budgets)
     - p5 (revised budgets)
   * - Setup, SS
     - -74.3 ps, 97 endpoints
     - -32.0 ps, 56 endpoints (``wr_data``)
   * - Hold, FF
     - -16.4 ps, 69 endpoints
     - -16.7 ps, 50 endpoints (``wr_data``)
   * - Port-register skew (limit 41.65 ps)
     - 37.7 ps, pass
     - 43.0 ps, 1 register over (``u_desc_stage.out_data[56]``)
   * - Slew over 320 ps, SS
     - 1 pin, 327.5 ps
     - 5 pins, 368 ps

Every timing miss left is on ``wr_data``, whose maximum the revision kept at 550 ps. On the worst setup path the
hold buffer and the port buffer take 165 ps (85 and 80 ps, 16 fF of wire after the hold buffer) against 199 ps
in p4 (98 and 101 ps, 20 fF), and the reference and capturing clocks lie within 6 ps of p4's: the gain comes from
shorter wires between the ``wr_data`` pins and their registers in p5's placement. Why the placement came out so
was not traced. p5 has 5,949 hold buffers, p4 6,183. The one port register over the skew limit is in the
descriptor stage; the tree step's one-leaf repair (60 rounds) left it 1.4 ps beyond the limit.
