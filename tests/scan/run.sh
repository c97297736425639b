#!/usr/bin/env bash
# Scan shift simulation: tests/scan/run.sh pb_partition DATABASE, or edremit_pb DATABASE [PARTITION_DATABASE]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-2}
sim_limit=${SIM_LIMIT:-3600}

fail() {
  echo "FAIL scan: $*"
  exit 1
}

level=${1:-}
database=${2:-}
partition_database=${3:-}
case "$level" in
  pb_partition|edremit_pb) ;;
  *) fail "usage: $0 pb_partition DATABASE | edremit_pb DATABASE [PARTITION_DATABASE]" ;;
esac
[ -n "$database" ] || fail "no database given"
[ "$level" = edremit_pb ] || [ -z "$partition_database" ] || fail "a partition database goes only with edremit_pb"
[ -f "$database" ] || fail "$database does not exist"

for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ] || fail "no ASAP7 cell models under $FLOW_HOME"

build=${BUILD:-$root/build/h_scan/$level}
mkdir -p "$build"
database=$(realpath "$database")

# A .v file is taken as the netlist itself.
netlist() {
  local source=$1 output=$2
  if [[ $source == *.v ]]; then
    cp "$source" "$output"
    return
  fi
  rm -f "$output"
  SCAN_DATABASE=$source SCAN_NETLIST=$output \
    openroad -no_splash -exit -threads "$threads" "$here/write_netlist.tcl" > "$output.log" 2>&1 \
    || { tail -20 "$output.log"; fail "openroad could not write a netlist from $source"; }
  [ -s "$output" ] || fail "openroad wrote no netlist from $source"
}

# The partition is a macro in the top's database, so its own netlist takes its place in the simulation.
if [ "$level" = edremit_pb ]; then
  if [ -z "$partition_database" ]; then
    partition_results=$root/build/pb_partition/results/asap7/pb_partition/base
    for candidate in 6_final.odb 3_place.odb; do
      if [ -f "$partition_results/$candidate" ]; then
        partition_database=$partition_results/$candidate
        break
      fi
    done
  fi
  [ -n "$partition_database" ] || fail "no partition database given or built"
  [ -f "$partition_database" ] || fail "$partition_database does not exist"
  partition_database=$(realpath "$partition_database")
fi

start=$SECONDS
echo "$(iverilog -V 2> /dev/null | head -n 1 || true)"
netlists=("$build/$level.v")
netlist "$database" "$build/$level.v"
echo "netlist of $level from $database"
if [ -n "$partition_database" ]; then
  netlist "$partition_database" "$build/pb_partition.v"
  netlists+=("$build/pb_partition.v")
  echo "netlist of pb_partition from $partition_database"
fi

# chains from the netlist
rm -f "$build/chains.svh" "$build/cells.txt" "$build/cells.v" "$build/scan.vvp" "$build/shift.log"
structure=0
python3 "$here/chains.py" "$level" "${netlists[@]}" --bench "$build/chains.svh" --cells "$build/cells.txt" \
  --report "$build/chains.rpt" || structure=$?
if [ "$structure" -gt 1 ] || [ ! -s "$build/chains.svh" ]; then
  fail "the netlist could not be read"
fi

# shift simulation with the kit's cell models and the macro models
mapfile -t cells < "$build/cells.txt"
python3 "$here/kit_cells.py" "$build/cells.v" "${cells[@]}" || fail "no cell models"
iverilog -g2012 -o "$build/scan.vvp" -I "$build" -s scan_tb "$here/scan_tb.sv" "${netlists[@]}" \
  "$build/cells.v" "$root"/rtl/macro/*.sv > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; fail "iverilog could not compile the netlist"; }
timeout "$sim_limit" vvp -n "$build/scan.vvp" > "$build/shift.log" 2>&1 || true
grep -E "^(chain|FAIL chain)" "$build/shift.log" || true
verdict=$(grep -E "^(PASS|FAIL) scan shift" "$build/shift.log" | tail -1 || true)
[ -n "$verdict" ] || { tail -5 "$build/shift.log"; fail "the simulation stopped without a verdict"; }

echo "$verdict"
echo "$level: $((SECONDS - start)) s"
if [ "$structure" -ne 0 ]; then
  fail "$level chains break the scan architecture (see $build/chains.rpt)"
fi
[[ $verdict == PASS* ]] || fail "$level shift"
echo "PASS scan $level"
