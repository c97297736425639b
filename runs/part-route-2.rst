======================================================
Partition, routed and signed off (gap and e4302c9)
======================================================

Two more passes took the partition to GDS and through a whole ``signoff run``. The ``gap`` variant (bb768f1) had
the banks 0.48 um apart and 25 um leaf clusters. The ``base`` run at e4302c9 added the bank address and enable
chosen ahead of their registers, M5 and M6 straps at 2.7 um, and scan-out port buffers kept through repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - gap (bb768f1)
     - base (e4302c9)
   * - die (um)
     - 84.024 x 237.600
     - 84.078 x 237.600
   * - cells after synthesis / routed
     - 16,589 / 23,371
     - 16,619 / 25,041
   * - detailed-route markers
     - 0
     - 0
   * - sign-off setup, SS (ps)
     - -65.3 (wr_valid_q to bank address)
     - -90.4 (wr_data to wr_data_q)
   * - sign-off hold, FF (ps)
     - -13.7
     - -26.4 (wr_valid to bank_addr_q)
   * - port-register skew, SS (ps)
     - 50.3
     - 56.0 (limit 41.7)
   * - static IR drop (limit 0.5%)
     - 0.84% VDD, 0.93% VSS
     - 0.30%
   * - slew over 0.32 ns at SS
     - 101 pins
     - 82 pins
   * - power (mW)
     - 45.9
     - 45.8

The base run passes lock, design, bench, coverage, mutants, size, structure, equivalence, RTL and crossings,
placement, grid, routing, antennas, power, IR, DRC, LVS, macros, parasitics, corners, SDC, constraints and
exceptions. It is open on slack, clocks, electrical and gate-level simulation, and has no record row yet.

Halving the strap pitch took the drop from 0.93% to 0.30%. Moving the address mux ahead of its register removed
the bank-address setup miss, and the worst setup path is now an input port register::

    fail setup/func/SS: -0.090395 ns (at least 0), wr_data[335] to wr_data_q[335]$_DFF_P_/D; 306 of 6461
    fail port_skew/func/SS/clk: 0.055995 ns (at most 0.04165), wr_data_q[272]$_DFF_P_/CLK at 0.4185, mean 0.3625

The port budgets count from the mean register arrival (362.5 ps), and the 512 write-data registers hang on leaves
up to 56 ps later or earlier. A late leaf loses setup against the 550 ps outside budget, an early one hold against
the 0 ps minimum, and repair cannot mend both on one path (the tree left 110 hold buffers and -22 ps after its
repair). The port registers need their own balanced leaves, within the 41.7 ps skew bar, and the minimum input
budget is to be set from the first flat run, as the budget revision asks.

The gate-level runs fail only from the all-ones start: the reset synchronizer's asynchronous stage clears at the
first clock edge in that simulation (``rst_n`` is low from time 0, with no falling edge), and the bench's check of
``rd_valid`` three edges into a reset then fires during the power-up reset.

Not done: a whole run that passes, so no row in runs/signoff.csv; flat timing with the routed top.
