#!/bin/sh
# Lint and unit bench of pb_queue_mgr, pb_write_steer and pb_free_list
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/unit_qm"
jobs=${JOBS:-4}
seed=${SEED:-1}
tests=${TESTS:-"random same_queue back_to_back heads neighbours empty full reset"}

rtl="$root/rtl/pkg/pb_pkg.sv
$root/rtl/wrap/pb_regfile_64x64.sv
$root/rtl/wrap/pb_regfile_128x64.sv
$root/rtl/macro/fakeregfile_64x64.sv
$root/rtl/macro/fakeregfile_128x64.sv
$root/rtl/top/pb_late_select.sv
$root/rtl/top/pb_free_list.sv
$root/rtl/top/pb_write_steer.sv
$root/rtl/top/pb_queue_mgr.sv"

mkdir -p "$build"

for unit in pb_free_list pb_write_steer pb_queue_mgr; do
  verilator --lint-only -Wall "$here/lint.vlt" $rtl --top-module $unit
done
echo "LINT PASS"

verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top_qm --Mdir "$build/obj" \
  $rtl "$here/tb_ingress.sv" "$here/tb_read_return.sv" "$here/tb_top_qm.sv" > "$build/build.log"

status=0
for test in $tests; do
  if "$build/obj/Vtb_top_qm" +test=$test +seed=$seed > "$build/$test.log" 2>&1 \
     && grep -q "^BENCH PASS" "$build/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $build/$test.log)"
    status=1
  fi
done
exit $status
