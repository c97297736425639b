=====================================
Partition synthesis and RECON_LANES
=====================================

The statement of work estimates 26,000 cells for a partition and lets ``RECON_LANES`` range from 4 to 8. We
synthesized the partition at both ends of the range with the same flow settings (ORFS, slang front end, ABC speed
script, empty adder map, LVT and RVT, ``DFFHQx4`` excluded).

.. list-table::
   :header-rows: 1

   * - RECON_LANES
     - Cells
     - Cell area (um2)
     - Flops
   * - 8
     - 16,405
     - 2,438.6
     - 2,861
   * - 4
     - 17,043
     - 2,559.6
     - 3,377

Four lanes do not make the partition smaller. The two-pass decoder needs a 512-bit hold register and a lane input
mux, which cost more than the four multiplier lanes save. Eight lanes are therefore both the nearest setting to the
estimate and the only one that keeps full read rate with failed banks. The partition stays about 37% under the
estimate at eight lanes. We neither pad it nor cut its function, so the figure is reported as it is.

The counts come from ``synth_stat.txt`` of the runs ``base`` and ``lanes4`` under ``build/pb_partition``. The
4-lane run used a copy of the RTL with the package constant changed, passed to the flow as ``VERILOG_FILES``.
