#!/usr/bin/env bash
# Partition unit tests: lint, encoder vectors, partition bench at 8 and 4 lanes
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_part}
threads=${THREADS:-4}
vectors=${VECTORS:-$root/tests/cases/rs_vectors.txt}
mkdir -p "$build"
cd "$root"

models="rtl/wrap/pb_sram_256x64.sv rtl/wrap/pb_clock_gate.sv rtl/macro/fakeram_256x64.sv
        tests/unit/part/ICGx1_ASAP7_75t_L.sv"
sources="rtl/part/pb_rs_encoder.sv rtl/part/pb_syndrome.sv rtl/part/pb_erasure_decoder.sv
         rtl/part/pb_desc_stage.sv rtl/part/pb_partition.sv"

# The 4-lane build takes a copy of the package with only RECON_LANES changed.
package_for() {
  local lanes=$1
  if [ "$lanes" = 8 ]; then
    echo rtl/pkg/pb_pkg.sv
  else
    mkdir -p "$build/lanes$lanes"
    sed "s/RECON_LANES = [0-9]*;/RECON_LANES = $lanes;/" rtl/pkg/pb_pkg.sv > "$build/lanes$lanes/pb_pkg.sv"
    echo "$build/lanes$lanes/pb_pkg.sv"
  fi
}

compile() {
  local name=$1 top=$2 package=$3
  shift 3
  verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    --top-module "$top" --Mdir "$build/$name" -o "$name" \
    tests/unit/part/lint.vlt "$package" $models $sources "$@" > "$build/$name.build.log" 2>&1 \
    || { tail -30 "$build/$name.build.log"; return 1; }
}

simulate() {
  local name=$1
  shift
  "$build/$name/$name" "$@" > "$build/$name.log" 2>&1 || { grep -v "^- " "$build/$name.log" | tail -30; return 1; }
  grep -E "^(PASS|FAIL)" "$build/$name.log" | tail -1
}

for lanes in 8 4; do
  echo "lint at $lanes lanes"
  verilator --lint-only -Wall --quiet-stats --top-module pb_partition tests/unit/part/lint.vlt \
    "$(package_for "$lanes")" $models $sources
done

compile encoder tb_pb_rs_encoder rtl/pkg/pb_pkg.sv tests/unit/part/tb_pb_rs_encoder.sv
simulate encoder +vectors="$vectors"

for lanes in 8 4; do
  compile "partition$lanes" tb_pb_partition "$(package_for "$lanes")" tests/unit/part/tb_pb_partition.sv
  simulate "partition$lanes" +vectors="$vectors" +seed=1
done

# the single-port assertion must stop a run that reads and writes in one cycle
if "$build/partition8/partition8" +vectors="$vectors" +access_clash > "$build/access_clash.log" 2>&1; then
  echo "FAIL a read and a write in one cycle passed unnoticed"
  exit 1
fi
grep -m1 -i "assert" "$build/access_clash.log"

echo "PASS partition unit tests"
