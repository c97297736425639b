==========================================
Hand-off SDC: partition p5 and top v12
==========================================

The hand-off SDC of each level is the level's own constraint file as the timer holds it on the final database,
written back with ``write_sdc``, so that chip integration gets plain SDC without our Tcl, the sign-off helper or
environment variables. ``make views`` (targets ``pb_partition-handoff-sdc`` and ``edremit_pb-handoff-sdc``) runs
flow/scripts/handoff_sdc.tcl twice for every mode and corner. The first session reads the extracted parasitics,
sources the constraints with the mode set, in the order sign-off takes, times the design and writes the file.
The second session reads only that file and times again. scripts/handoff_sdc_check.py then checks that each file
is plain SDC (every statement an SDC command, every bracket an object query, no variable) and compares the two
sessions' worst slack, TNS and failing endpoints for every path group, to 0.001 ps.

The check ran on partition p5 (07a6d6b) and on top v12 (84df570) with the partition's views from base (84df570),
at 2 threads, into build/handoff-d. All 12 files are plain SDC, and every pair agrees::

    handoff_sdc_check: .../pb_partition_func_slow.sdc: 4973 statements, plain SDC
    handoff_sdc_check: .../edremit_pb_func_slow.sdc: 5270 statements, plain SDC
    handoff_sdc_check: 6 mode and corner pairs, 72 group rows, PASS      (pb_partition)
    handoff_sdc_check: 6 mode and corner pairs, 84 group rows, PASS      (edremit_pb)

The flow's figures are also those of sign-off on the same databases (build/signoff/p5 and v12-tl), to the last
digit: p5 func -32.024 ps setup at SS and -16.731 ps hold at FF, v12 func -177.979 ps and -15.384 ps, and both
levels' shift figures.

One file for each mode and corner
=================================

The port budgets count from the register whose clock arrives nearest the mean, and that register is a
different one at each corner. At p5 in func it is ``rsp_data[475]`` at SS, ``rsp_data[139]`` at TT and
``rsp_data[315]`` at FF; at v12 it is ``u_ingress.data_3[183]`` at SS and ``u_read_return.g_entry[2].entry_q[458]``
at FF for clk, with another register for pclk at each corner. A single file per mode would carry one of them to
every corner. We tried that once on the partition: the SS file read at FF gave hold -14.590 ps with 35 failing
endpoints, against -16.731 ps and 50 with the flow's SDC, so it hides 2.1 ps of the hold miss. The hand-off
therefore has ``LEVEL_MODE_CORNER.sdc`` for func and shift at slow, typ and fast, and each is read with the
Liberty and SPEF of its corner.

``write_sdc`` leaves out two things that the figures depend on, so the session adds them: ``set_units -time ps
-capacitance fF`` after ``current_design``, because every value is written in the session's units, and
``set_operating_conditions -analysis_type on_chip_variation``, without which the early and late derates are not
applied to the launch and capture clocks as at sign-off. Recovery and removal checks and clock gating checks are
timer settings, not SDC. Both sessions turn them on, and the chip's timer must do the same.

First attempt, shift mode
=========================

The first run read the kit's sequential Liberty as ORFS does. Func agreed with sign-off, but shift did not
(p5 at SS: hold +2.265 ps against sign-off's -1.865 ps, setup 9137.162 against 9134.975 ps). The written file
named ``wr_data_q[303]`` as the reference register where sign-off's has ``rsp_data[475]``. The kit's clock gates
make one clock arc conditional on ``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 that arc leaves every
gated register without a clock edge, so the mean was taken over the ungated registers alone. The session now
reads the sequential files from copies without the condition, as sign-off and scripts/flat_timing.tcl do, and
stops if it finds no arc to mend. Both modes then agree with sign-off.

Results
=======

Worst slack of each path group that has a path, from the CSV files of the sessions (build/handoff-d/LEVEL/check).
The ``asynchronous``, ``gated clock`` and ``unconstrained`` groups have no path in either SDC.

.. list-table:: pb_partition worst slack by path group, the flow's SDC against the hand-off SDC (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Group
     - Setup, flow
     - Setup, hand-off
     - Hold, flow
     - Hold, hand-off
   * - func
     - slow
     - whole design
     - -32.0
     - -32.0
     - -1.9
     - -1.9
   * - func
     - slow
     - ``clk``
     - -32.0
     - -32.0
     - -1.9
     - -1.9
   * - func
     - typ
     - whole design
     - 51.9
     - 51.9
     - -0.8
     - -0.8
   * - func
     - typ
     - ``clk``
     - 51.9
     - 51.9
     - -0.8
     - -0.8
   * - func
     - fast
     - whole design
     - 82.5
     - 82.5
     - -16.7
     - -16.7
   * - func
     - fast
     - ``clk``
     - 82.5
     - 82.5
     - -16.7
     - -16.7
   * - shift
     - slow
     - whole design
     - 9135.0
     - 9135.0
     - -1.9
     - -1.9
   * - shift
     - slow
     - ``clk``
     - 9135.0
     - 9135.0
     - -1.9
     - -1.9
   * - shift
     - typ
     - whole design
     - 9218.9
     - 9218.9
     - -0.8
     - -0.8
   * - shift
     - typ
     - ``clk``
     - 9218.9
     - 9218.9
     - -0.8
     - -0.8
   * - shift
     - fast
     - whole design
     - 9249.5
     - 9249.5
     - -16.7
     - -16.7
   * - shift
     - fast
     - ``clk``
     - 9249.5
     - 9249.5
     - -16.7
     - -16.7

.. list-table:: edremit_pb worst slack by path group, the flow's SDC against the hand-off SDC (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Group
     - Setup, flow
     - Setup, hand-off
     - Hold, flow
     - Hold, hand-off
   * - func
     - slow
     - whole design
     - -178.0
     - -178.0
     - 14.9
     - 14.9
   * - func
     - slow
     - ``clk``
     - -178.0
     - -178.0
     - 14.9
     - 14.9
   * - func
     - slow
     - ``path delay``
     - 226.4
     - 226.4
     - no path
     - no path
   * - func
     - slow
     - ``pclk``
     - 3825.3
     - 3825.3
     - 31.3
     - 31.3
   * - func
     - typ
     - whole design
     - 47.3
     - 47.3
     - 4.7
     - 4.7
   * - func
     - typ
     - ``clk``
     - 47.3
     - 47.3
     - 4.7
     - 4.7
   * - func
     - typ
     - ``path delay``
     - 364.0
     - 364.0
     - no path
     - no path
   * - func
     - typ
     - ``pclk``
     - 4189.2
     - 4189.2
     - 15.9
     - 15.9
   * - func
     - fast
     - whole design
     - 112.4
     - 112.4
     - -15.4
     - -15.4
   * - func
     - fast
     - ``clk``
     - 112.4
     - 112.4
     - -15.4
     - -15.4
   * - func
     - fast
     - ``path delay``
     - 437.9
     - 437.9
     - no path
     - no path
   * - func
     - fast
     - ``pclk``
     - 4389.8
     - 4389.8
     - 6.6
     - 6.6
   * - shift
     - slow
     - whole design
     - 226.4
     - 226.4
     - 14.9
     - 14.9
   * - shift
     - slow
     - ``clk``
     - 7600.0
     - 7600.0
     - 14.9
     - 14.9
   * - shift
     - slow
     - ``path delay``
     - 226.4
     - 226.4
     - no path
     - no path
   * - shift
     - slow
     - ``pclk``
     - 3825.3
     - 3825.3
     - 31.3
     - 31.3
   * - shift
     - typ
     - whole design
     - 364.0
     - 364.0
     - 4.7
     - 4.7
   * - shift
     - typ
     - ``clk``
     - 7694.5
     - 7694.5
     - 4.7
     - 4.7
   * - shift
     - typ
     - ``path delay``
     - 364.0
     - 364.0
     - no path
     - no path
   * - shift
     - typ
     - ``pclk``
     - 4189.2
     - 4189.2
     - 15.9
     - 15.9
   * - shift
     - fast
     - whole design
     - 437.9
     - 437.9
     - -15.4
     - -15.4
   * - shift
     - fast
     - ``clk``
     - 7750.5
     - 7750.5
     - -15.4
     - -15.4
   * - shift
     - fast
     - ``path delay``
     - 437.9
     - 437.9
     - no path
     - no path
   * - shift
     - fast
     - ``pclk``
     - 4389.8
     - 4389.8
     - 6.6
     - 6.6

The check fails on a bad input
==============================

* The p5 func SS file with the setup uncertainty changed from 25 to 26 ps, read and compared::

    handoff_sdc_check: DIFFERS func_slow: group * setup worst_ps: flow -32.024, hand-off -33.024
    handoff_sdc_check: DIFFERS func_slow: group * setup failing: flow 56, hand-off 63
    handoff_sdc_check: 1 mode and corner pairs, 12 group rows, FAIL

* The same file with ``source /opt/signoff/sdc.tcl`` put in front, and with the period replaced by
  ``$::env(PERIOD)``, each fail the plain check (``'source' is not an SDC command``, ``a variable outside
  braces``), and so does constraints/edremit_pb.sdc itself, with 155 faults.

Partition timing model against the flat run
===========================================

The func sessions of the top at SS and FF also listed the worst slack through each partition pin, with the
partition as its base timing model. scripts/timing_model_check.py subtracts the first flat run's slack (v12
with base, build/flat) bus by bus and instance by instance, and the result is the last table of
doc/budget_revision.rst::

    scripts/timing_model_check.py --model-slow build/handoff-d/edremit_pb/check/partition_pins_slow.csv \
      --model-fast build/handoff-d/edremit_pb/check/partition_pins_fast.csv \
      --flat-slow build/flat/ports_func_slow.csv --flat-fast build/flat/ports_func_fast.csv \
      --flat-paths-slow build/flat-d/ports_func_slow_buses.csv --flat-paths-fast build/flat-d/ports_func_fast_buses.csv \
      --run "top v12 (84df570) with partition base (84df570)" --rst doc/budget_revision.rst

The bus paths come from ``make flat`` on the same pair (build/flat-d), which gave the same port tables as the
first flat run to the last digit. No worst path of either run passes through a bank or a register file, so no figure in
it is marked as an estimate.

At SS the model promises more setup slack than the flat netlist gives on every input bus, by 10 to 93 ps, and
by 152, 208 and 174 ps on ``wr_data`` into ``u_part1`` to ``u_part3`` (only ``wr_data`` into ``u_part0`` reads
1.5 ps worse). The outputs that the top captures (``rsp_*``, ``scan_out`` and ``u_part3``'s ``desc_out``) read 11
to 39 ps worse than flat. At FF the hold figures spread from -17.6 ps (``scan_in``) to +63.8 ps (``rsp_error``), and
most of them are positive, so the model is optimistic for hold as well. The setup and hold constraints in ``pb_partition_slow.lib``
are scalar, with no index on the input transition::

    pin("wr_data[102]") {
      ...
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("166.83911");

so the model cannot see the slow edges of the write broadcast at the far partitions (up to 1.67 ns at
``u_part3``, runs/top-route-2.rst), which the flat run times through the partition's input buffers. This is the
likely cause of the ``wr_data`` offsets, and it means that the top's repair and sign-off, which run on the model,
understate those misses by up to 208 ps. We have not confirmed it on a single path timed both ways, and we have
not traced the smaller offsets on the other buses.

Views
=====

The hand-off folder of each level (build/handoff/LEVEL) also holds the abstract, the Liberty model of each
corner, the netlist, the SPEF and the GDS. The SPEF of every corner is the flow's ``6_final.spef``. ASAP7 has one
set of extraction rules, and sign-off's own extraction is the same file: for p5 byte for byte past the date
line, for v12 apart from the ``*DIVIDER`` line. The netlist is ``6_final.v``, without fill and tap cells. The
top's models were written in ``make views`` from the top's constraints in the flow's mode, with the driving cell
taken off ``clk`` and ``pclk``, one corner a session (v12 on base's views: ``clk`` insertion 464 to 702 ps at SS).

Not checked
===========

The typical corner was compared like the others, but sign-off has no typical bar. The hand-off SDC names a
register clock pin inside the level for the budgets' reference, so it must be read with that level's netlist,
and the top's file names the register files' Liberty libraries (``fakeregfile_64x64`` and
``fakeregfile_128x64``) by those names. The partition views of the top run were base's, not p5's, which is
what v12 was built on. The comparison is repeated when ``make views`` runs on the final pair.
