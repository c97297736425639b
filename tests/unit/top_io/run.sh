#!/bin/sh
# Unit tests of pb_apb_regs and pb_read_return; sources can be swapped for a planted fault
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit_io}
apb_src=${APB_SRC:-$root/rtl/top/pb_apb_regs.sv}
return_src=${RETURN_SRC:-$root/rtl/top/pb_read_return.sv}
here=$root/tests/unit/top_io
common="$root/rtl/pkg/pb_pkg.sv $root/rtl/top/pb_response_merge.sv $root/rtl/wrap/pb_clock_gate.sv $root/rtl/wrap/pb_sync.sv $root/rtl/wrap/pb_reset_sync.sv $here/ICGx1_ASAP7_75t_L.sv"
flags="--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --x-assign unique --x-initial unique"
status=0

run() {
  name=$1
  shift
  mkdir -p "$out/$name"
  verilator $flags --top-module "${name}_tb" --Mdir "$out/$name/obj" -o "${name}_tb" $common "$@" \
    > "$out/$name/build.log" 2>&1 || { echo "$name: build failed, see $out/$name/build.log"; status=1; return; }
  "$out/$name/obj/${name}_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 > "$out/$name/run.log" 2>&1 || true
  grep -E "^(FAIL|INFO|FIGURE)" "$out/$name/run.log" | head -40
  if tail -n 5 "$out/$name/run.log" | grep -q "^UNIT PASS"; then
    echo "$name: PASS"
  else
    tail -n 3 "$out/$name/run.log"
    echo "$name: FAIL"
    status=1
  fi
}

run apb_regs "$apb_src" "$here/apb_regs_tb.sv"
run read_return "$return_src" "$here/read_return_tb.sv"
exit $status
