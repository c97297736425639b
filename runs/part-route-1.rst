=======================================================
Partition, first pass through the tree and routing
=======================================================

This pass took the partition from synthesis through the clock tree, global routing and detailed routing at
c7529c3 (RTL) with the flow of deef8d5. Two RTL changes came out of aborted starts of it, and two floorplan
and tree changes out of its routed result.

Clock gates on port enables
===========================

The first start (RTL 4bbcb98) built the tree and repaired setup, and two endpoints stayed open::

    u_desc_stage.u_data_gate.u_icg/ENA   -27.7 ps   (desc_in_valid, 450 ps outside)
    u_wr_data_gate.u_icg/ENA             -21.4 ps   (wr_valid, 550 ps outside)

The gate's clock pin was at 1006.7 ps where the registers below it were at 1197.7 ps, and the ICG's setup was 65 ps
for the slow ramp on ``desc_in_valid``. The port budgets count from the mean register arrival, so an enable that
comes from a port loses the whole gap. One gate per 32 bits (second start) made it worse, -52.2 ps, because each
small gate still got two buffer levels below it and the enable net grew to eight gates. The gates were removed:
the write data register loads every cycle and the descriptor stages copy their input every cycle (c7529c3).

Results
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement (repair)
     - 0 violations
     - \-
     - 16,599 cells after synthesis, 53% placed
   * - clock tree and repair
     - +3.3
     - -2.5
     - 3,737 hold buffers, +2.7% area
   * - global route and repair
     - +0.7
     - -25.7 (stuck)
     - overflow 0, 62 hold buffers, 56%
   * - detailed route
     - \-
     - \-
     - 8 M4 spacing markers, none cleared in later passes

Slack here is the flow's own (placement parasitics after the tree, global-route parasitics after global route),
at the slow corner for setup and at both corners for hold, with 10 ps of hold margin.

Hold at the port registers
==========================

Hold repair after global routing stopped on ``inject_pattern_q[58]`` with seven hold buffers already on the path.
Its setup slack left no room for more. The register hangs on ``clkbuf_leaf_29_clk_regs``, whose net took 84 ps at
the fast corner, against 38 ps for the neighbouring leaf, so the register was clocked 67 ps after the mean arrival
from which the 0 ps minimum input budget counts. The builder's default leaf cluster is 50 um across, and the port
registers are strung along the south edge. ``CTS_CLUSTER_DIAMETER`` is now 25 um.

Bank spacing
============

The eight markers are one per bank above another::

    violation type: Metal Spacing
        srcs: inst:g_bank\[0\].u_bank.u_ram net:g_bank\[1\].u_bank.rdata\[0\]
        bbox = (18.8560, 65.2800) - (18.8800, 65.3280) on Layer M4

``rd_out[0]`` sits 0.048 um above the macro's lower edge, and the banks were abutted, so its wire ran against the
obstruction of the bank below. The banks now stand 0.48 um (ten M4 tracks) apart, which adds one row to the core
(233.28 um instead of 231.12 um).

Not done in this pass: GDS, views from the routed database, and sign-off. The next pass (variant ``gap``) runs
with both changes.
