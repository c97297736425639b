=====================================================
Top gate-level runs: the partition's power-up check
=====================================================

The gatesim check on the routed top v12 (84df570, with the partition's base views) passed all 12 runs on the
synthesized netlist from every start, and on the final netlist from seeds 1, 2 and all ones. From seed 3 every run
on the final netlist stopped in the first two clock edges:

.. code-block:: text

   test workload seed 1 period 0.833 ns
   [1000] %Error: pb_partition.sv:87: Assertion failed in edremit_pb_tb.dut.u_u_part0: 'assert' failed.
   %Error: /work/main/rtl/part/pb_partition.sv:87: Verilog $stop

Diagnosis
=========

The time in brackets is ``$time`` in the module's 1 ns unit, so it means the second rising edge at 1.251 ns, not
1.000 ns. We rebuilt the final netlist's bench with a probe bound into ``pb_partition`` and got this for
``u_u_part0`` (seed 3):

.. list-table::
   :header-rows: 1

   * - Time (ps)
     - ``rst_n`` at the partition
     - ``rst_n_q``
     - ``reset_seen``
     - ``wr_valid``, ``rd_valid``
     - ``wr_valid_q``, ``rd_valid_q``
   * - 0 (power-up values)
     - 1
     - 0
     - 0
     - 1, 1
     - 0, 1
   * - 417 (first edge)
     - 1
     - 1
     - 1
     - 0, 0
     - 1, 1
   * - 1,251 (second edge)
     - 0
     - sampled 1
     - sampled 1
     - 0, 0
     - sampled 1, 1: the assertion fires

The port ``rst_n`` is low from time 0, and the reset synchronizer's two asynchronous flops are cleared at once. The
partition's ``rst_n`` comes from ``u_core_reset.retime[1]``, a plain flop that holds its power-up value (1 here)
until the second edge. ``rst_n_q`` inside the partition has no reset either, and its power-up value was 0. The
check's own flag took that 0 for a reset at the first edge, and the value from ``retime[1]`` then lifted
``disable iff`` at the second edge. At that edge ``wr_valid_q`` and ``rd_valid_q`` held what the first edge had taken
from ``u_steer.part_wr_valid[0]`` and the read-valid flop, which no reset had reached yet and which both started at
1. The design is not at fault. In the first cycles after power-up the top's request flops are not yet reset, and
they can start one bank access that no later read depends on. The check was wrong, because it counted the power-up
value of ``rst_n_q`` as a reset.

The two netlists do not differ in this path. In both of them ``retime[1]`` is a plain D flop, the partition's
``rst_n`` is its output, and the steering flop is a synchronous-reset flop. The final netlist adds scan muxes, buffers and
tie cells, which change nothing here with ``scan_en`` at 0 and cells without delay. The random start values are assigned in another order, which is why seed 3
happened to hit the case only in the final netlist. A wider seed sweep on the old build (build/signoff/v12-gatesim)
shows that both netlists fail at the same line:

.. list-table::
   :header-rows: 1

   * - Sweep
     - Synthesized netlist
     - Final netlist
   * - seeds 1 to 40, ``test=regs``, whole runs
     - 5 of 40 fail (seeds 7, 11, 20, 27, 29)
     - 7 of 40 fail (seeds 3, 17, 22, 27, 32, 39, 40)
   * - seeds 41 to 340, ``test=workload``, first 1.5 s of each run (past the power-up window)
     - 56 of 300 fail
     - 51 of 300 fail

Fix
===

In ``rtl/part/pb_partition.sv``, in the ``ifndef SYNTHESIS`` block, a low ``rst_n_q`` now sets ``reset_seen`` only
from the second edge on. A simulation-only flag, ``rst_n_q_loaded``, records that the first edge has passed. From
the second edge on, a low ``rst_n_q`` was loaded from the top's reset, which the top's request flops obeyed one
edge earlier, so the registered requests come from a reset state. The assertion itself, its disable condition and
every synthesizable line are unchanged. The partition needs no new run, because synthesis does not read this
code.

The top's own checks (``pb_write_steer``, ``pb_queue_mgr``, ``pb_read_return``) take their flag from the same
``rst_n`` that resets the flops they check, so a power-up low there is a real reset for those flops, and they are
unchanged. ``pb_read_return`` also compares the partitions' ``rsp_valid``, which lags by one edge. It did not fire
in any of the sweeps below, but in principle it could if ``retime[1]`` started at 0, ``retime[0]`` at 1, and a
partition's ``rst_n_q`` at 1. We did not change it.

Results
=======

``signoff run signoff/edremit_pb.toml --only gatesim`` on v12 with the base views, on f70db99 with this change
(build/signoff/gatesim-a), against the earlier run (build/signoff/v12-gatesim). The figures are runs passed of 12:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Start
     - Before
     - After
   * - synthesized
     - seed 1, seed 2, seed 3, all ones
     - 12, 12, 12, 12
     - 12, 12, 12, 12
   * - final
     - seed 1, seed 2, all ones
     - 12, 12, 12
     - 12, 12, 12
   * - final
     - seed 3
     - 0
     - 12

With the new build, seeds 1 to 40 pass on both netlists in ``test=regs`` and ``test=workload`` (160 of 160 whole
runs), and seeds 41 to 340 pass the power-up window in ``test=workload`` (600 of 600). The RTL bench passes at both
levels (``--only bench``: top 16 of 16 items, partition 15 of 15, write and read at 100%, read latency 11 cycles).

The check must still catch a real clash. The partition unit bench's ``+access_clash`` run drives ``wr_valid`` and
``rd_valid`` high together after its four-cycle reset, and it stops as intended::

   [11000] %Error: pb_partition.sv:92: Assertion failed in tb_pb_partition.u_part: 'assert' failed.

Its normal run passes (``PASS pb_partition at 8 lanes``), and ``verilator --lint-only -Wall`` is clean on the
partition. The gatesim check itself still reports FAIL on the pending row ``edremit_pb:gatesim``, because nothing
under that row fails any more and the row must be removed. The 4-lane unit build, coverage and mutants were not
run again.
