=============================
Edremit-PB integration notes
=============================

Edremit-PB is the packet buffer of one 400 Gb/s pipe of the router, ahead of the HBM. It sits between the ingress
pipe and the traffic manager. It is delivered as one hardened block (``edremit_pb``) that contains four
instances of a hardened partition (``pb_partition``). These notes cover what chip integration needs to place,
connect, time and power the block. The port behaviour is given in the Edremit-PB interface specification, and the
design itself in the Edremit-PB design plan.

Views
=====

The Makefile (planned) builds the hand-off views of both levels from the routed databases. The top's views are what
the chip uses. The partition's views are needed only for a flat timing run through the hierarchy.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 18 82

   * - View
     - Use
   * - GDS
     - the block's layout with the four partitions and all macros merged, for the chip's GDS
   * - LEF
     - the abstract for chip floorplan and routing, with pins, supply pins and obstructions on M1 to M7
   * - Liberty
     - the timing model for chip timing, one file for each corner (slow, fast and typical)
   * - netlist
     - the gate netlist of each level, for flat timing, equivalence and gate-level simulation
   * - SPEF
     - the extracted parasitics of each level and corner
   * - SDC
     - the block's constraints by mode (``func`` and ``shift``), with the port budgets

Each Liberty file holds one corner, because a model written with several corners loaded carries the slow clock to
output into each view. The models are written from constraints without a driving cell on the clock port, so their
arcs count from the ``clk`` and ``pclk`` pins themselves and the chip's own clock driver is timed by the chip.

For a flat timing run, read each level's final netlist, link the top, and read each level's SPEF with the
partition's files once per instance path (``u_part0`` to ``u_part3``). The block is timed with its macros by their
Liberty models. The SRAM models are the kit's abstract ones, so figures that depend on them are estimates.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 14 20 54

   * - Clock
     - Function
     - Shift mode
     - Notes
   * - ``clk``
     - 833 ps
     - 10 ns
     - all flops but the APB side, and all 50 macros
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB register file, asynchronous to ``clk``

Both clocks enter as ports on the south edge, and neither is divided inside the block. The chip must treat them as
asynchronous. The crossings inside the block are synchronized and are bounded in its own constraints, so the chip
needs no exception for them.

The block's port budgets count from the mean clock arrival at the registers inside. The Liberty model gives the
insertion delay from the ``clk`` pin, and the chip's tree should balance that pin against the chip's own registers
on the ingress pipe and the traffic manager. The block's timing assumes 25 ps of setup and 8 ps of hold uncertainty
on its own side.

Resets
======

``rst_n`` resets the core and ``presetn`` the APB register file. Both are active low, asserted asynchronously and
released inside the block through a synchronizer on their own clock, so the chip may drive them from any clock or
none. The clocks must run while a reset is low, and each reset must stay low for at least the time given in the
Edremit-PB interface specification, section Resets.

The two resets may be asserted and released in any order. Software must know what each one keeps:

* a core reset alone drops every stored cell but keeps the settings,
* an APB reset alone keeps the core and its settings running, and the registers reload from the core,
* overlapping resets return the failed-bank masks and injection to 0, so software must write the masks again.

The register file works while the core is held in reset, and a setting written then is in force once the core is
ready again. The descriptor bus keeps running through both resets.

Pins
====

The block is placed with its west edge toward the ingress pipe, its east edge toward the traffic manager and its
south edge toward the APB bus and the clock and reset sources. Descriptor pins line up with the partitions'
descriptor pins, so the bus enters and leaves at the partitions' heights, not in the strip.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``wr_*`` (529), ``desc_in_*`` (257)
     - 786
     - M4 and M6
   * - east
     - ``dq_*`` (8), ``rd_*`` (532), ``desc_out_*`` (257)
     - 797
     - M4 and M6
   * - south
     - APB (81), ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out`` (86)
     - 167
     - M5 and M7

Signals use M1 to M7 over the whole block, and M8 and M9 carry its power grid, so the chip cannot route over the
block.

Port budgets
============

Each budget is the time outside the block that the chip may use, counted from the mean clock arrival. For an
input, the chip's launching register and its wire to the pin may take the budget. For an output, the wire from the
pin and the chip's capturing register, its setup included, may take it. The minimum delay is 0 on all ports, so
hold is met when the chip's data changes no earlier than the mean clock arrival. The block's timing assumes a BUFx4
(RVT) driving each input and a load of 5 fF on each output.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 24 40 18 18

   * - Interface
     - Ports
     - Input
     - Output
   * - write
     - ``wr_*``
     - 300 ps
     - 300 ps
   * - dequeue and read
     - ``dq_*``, ``rd_*``
     - 375 ps
     - 375 ps
   * - descriptor
     - ``desc_*``
     - 420 ps
     - 420 ps
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - 5 ns
     - 5 ns

All ports but those of APB have a register right inside the edge, so no path runs through the block from an input to
an output in one cycle. The descriptor bus has the fixed latency given in the Edremit-PB interface specification,
section Dequeues and reads.

Scan
====

The block has 40 scan chains on ``scan_in`` and ``scan_out``, one clock domain to a chain and at most 1,000 flops to
a chain. Chain 6p+k is chain k of ``u_partp`` (chains 0 to 23), and chains 24 to 39 are the top's own. In shift
mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1. In functional operation the chip must hold
``scan_en`` and ``test_mode`` at 0.

The chains are connected by the flow after placement. The RTL ties ``scan_out`` to 0, so only the gate netlist
shifts. The first two flops of each reset synchronizer have an asynchronous reset and are not on a chain. The clock
gates pass the clock while ``scan_en`` is 1.

Power
=====

The block has one supply, ``VDD``, and its ground ``VSS``, with pins on its M9 straps. The chip feeds each rail from
micro-bumps on a 50 um grid over the block, placed on the M9 straps of that rail. The block's static drop is
checked from those points and must stay within 3% of the supply per rail, of which 2.5% is in the top grid and 0.5%
inside each partition. Drop in the chip's grid above the bumps is outside this budget.

The power figure for the chip's budget is the sign-off run's, on the workload with two failed banks in every
partition. Its SRAM share rests on the kit's abstract models and is an estimate, about 194 mW with all macros
clocked each cycle, as derived in the Edremit-PB design plan, section SRAM power.

What the chip provides
======================

* ``clk`` at 833 ps and ``pclk`` at 10 ns, both running during resets, and 10 ns on both in shift mode.
* ``rst_n`` and ``presetn`` from any source, held low for the minimum time with the clocks running.
* ``scan_en`` and ``test_mode`` at 0 in functional operation, and the 40 chains connected to the test controller.
* Inputs within their budgets and driven at least as strongly as a BUFx4, and outputs loaded with no more than
  5 fF before the chip's first buffer.
* The ingress pipe on the west edge, the traffic manager on the east edge and an APB3 master on the south edge.
* Bumps for ``VDD`` and ``VSS`` on a 50 um grid over the block, and no chip routing over it.
* Software that writes the failed-bank masks after both resets have been asserted together.
