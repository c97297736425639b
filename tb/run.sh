#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every run.
#   tb/run.sh                 build and run all runs
#   tb/run.sh heads errors    only these runs
#   RTL=dir tb/run.sh         take the RTL from another tree with the layout of rtl/
#   LANES=4 tb/run.sh         build at another RECON_LANES, in build/bench-lanes4 unless BUILD is set
#   VERILATOR_FLAGS=... tb/run.sh   extra build options (--coverage, --no-assert)
#   PLUSARGS=+seed=3 tb/run.sh      extra run options
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=${RTL:-rtl}
lanes=${LANES:-}
if [ -n "$lanes" ]; then
  build=${BUILD:-build/bench-lanes$lanes}
else
  build=${BUILD:-build/bench}
fi
jobs=${JOBS:-4}
period=${PERIOD_NS:-0.833}
runs=(workload backpressure errors same_queue heads empty full core_reset apb_reset both_reset mask_change regs)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build/logs"

# The RTL instantiates the low-Vt ICG, and the kit ships its model as RVT only.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  awk '/^primitive altos_latch \(/ { keep = 1 } keep { print } keep && /^endprimitive/ { exit }' "$kit"
  echo '`timescale 1ns/10ps'
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$build/icg_l.v"

# Another lane count takes a copy of the package with only RECON_LANES changed.
package=$rtl/pkg/pb_pkg.sv
if [ -n "$lanes" ]; then
  sed "s/RECON_LANES = [0-9]*;/RECON_LANES = $lanes;/" "$rtl/pkg/pb_pkg.sv" > "$build/pb_pkg.sv"
  grep -q "RECON_LANES = $lanes;" "$build/pb_pkg.sv" || { echo "RECON_LANES not found in $rtl/pkg/pb_pkg.sv"; exit 1; }
  package=$build/pb_pkg.sv
fi

sources=("$package" "$rtl"/wrap/*.sv "$rtl"/macro/*.sv)
for unit in "$rtl"/part/*.sv "$rtl"/top/*.sv; do
  [ -e "$unit" ] && sources+=("$unit")
done

verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" ${VERILATOR_FLAGS:-} \
  -I"$root" --top-module edremit_pb_tb --Mdir "$build/obj" -o bench \
  "${sources[@]}" "$build/icg_l.v" tb/edremit_pb_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  exit 1
}

run_one() {
  local name=$1
  local log=$build/logs/$name.log
  "$build/obj/bench" +verilator+seed+1 "+verilator+coverage+file+$build/logs/$name.dat" "+test=$name" \
    ${PLUSARGS:-} "+period_ns=$period" > "$log" 2>&1 || true
  local verdict
  verdict=$(grep -m 1 'BENCH FAIL' "$log" || grep -v -e '^FIGURE ' -e '^- ' -e '^$' "$log" | tail -1)
  local seconds
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  {
    printf '%-13s %6s s  %s\n' "$name" "${seconds:-?}" "$verdict"
    grep '^FIGURE ' "$log" | sed 's/^/              /' || true
  } > "$log.summary"
}
export -f run_one
export build period PLUSARGS

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}'
for name in "${runs[@]}"; do
  cat "$build/logs/$name.log.summary"
done | tee "$build/summary.txt"
total=$(awk '/^[a-z]/ { sum += $2 } END { printf "%.1f", sum }' "$build/summary.txt")
echo "total cpu ${total} s"
! grep -v -e 'BENCH PASS$' -e '^ ' "$build/summary.txt" > /dev/null
