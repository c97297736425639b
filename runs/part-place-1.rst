====================================
Partition, first placement (04b25eb)
====================================

The first placement of the real partition RTL met setup at the slow corner before the clock tree.

The outline is computed from the synthesized area. Cells (2,438.6 um2), the scan swap's growth (208.6 um2) and the
ten banks (7,022.4 um2) make 9,669.6 um2, which needs a core of 18,595.3 um2 at 52%. The core height is the 20 um
port band plus five banks of 42.0 um, rounded up to 107 rows of 2.16 um (231.12 um), so the core is 80.46 um wide.
With a 2.16 um margin the die is 84.78 x 235.44 um. Utilization was 52.0% at floorplan and 52.9% after placement.

Before timing repair was added at placement, the response outputs missed. The report showed::

    Startpoint: rsp_valid_q
    Endpoint: rsp_data[*] (output port clocked by clk)
    slack -46 ps, TNS -16.8 ns over 511 outputs

The RTL ANDs the 512 response bits with ``rsp_valid_q`` after the register, so one flop drives 512 gates inside
the 258 ps inside budget. Repair at placement buffers that net and brings the paths to +2.0 ps. The better fix is in
the RTL (zero the data before the response register), and it is listed as open for the next RTL change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - WNS (ps)
     - -46
     - +2.0
   * - TNS (ns)
     - -16.8
     - 0.0

Routability-driven placement spent 8.5 minutes in its passes. It was turned off after a global route of the result
showed no overflow on any layer. The worst internal path is syndrome register to decoder to ``rsp_error_q`` at
+97 ps. Hold before the tree is -9.1 ps on scan-in paths, which is left to hold repair after the tree.

Not run: the clock tree (one trial tree on an earlier hierarchical netlist spread latency from 229 to 482 ps and left
hold at -62 ps, before the banks were taken off the tree), routing, IR drop and the shift mode in the flow.
