#!/usr/bin/env bash
# Four-state reset run of the top with Icarus: tests/xprop/run.sh [TOP_NETLIST [PARTITION_NETLIST]]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xprop
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
sim_limit=${SIM_LIMIT:-1200}

fail() {
  echo "FAIL xprop: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Icarus cannot elaborate this RTL (packed-array parameters in pb_rs_encoder, variable indices into packed
# arrays in pb_erasure_decoder and pb_apb_regs), so both levels enter as their synthesized netlists.
top=${1:-$root/build/edremit_pb/results/asap7/edremit_pb/base/1_2_yosys.v}
partition=${2:-$root/build/pb_partition/results/asap7/pb_partition/base/1_2_yosys.v}
[ -f "$top" ] || fail "no top netlist $top (run the top synthesis first)"
[ -f "$partition" ] || fail "no partition netlist $partition (run the partition synthesis first)"
top=$(realpath "$top")
partition=$(realpath "$partition")

build=${BUILD:-$root/build/h_scan/xprop}
mkdir -p "$build"
cd "$root"

start=$SECONDS
echo "$(iverilog -V 2> /dev/null | head -n 1 || true)"
mapfile -t cells < <(grep -ohE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\b' "$top" "$partition" | tr -d ' \t' | sort -u)
python3 "$root/tests/scan/kit_cells.py" "$build/cells.v" "${cells[@]}" || fail "no cell models"

# Synthesis may copy loop variables of the partition's RTL onto its black-box instances as parameters, which
# the partition netlist does not have, so they are dropped from a copy of the top netlist.
python3 - "$top" "$build/edremit_pb.v" <<'STRIP'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bpb_partition\s*#\((?:[^()]|\([^()]*\))*\)\s*", "pb_partition ", text)
open(sys.argv[2], "w").write(text)
STRIP

rm -f "$build/xprop.vvp" "$build/xprop.log"
iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb rtl/pkg/pb_pkg.sv rtl/macro/*.sv "$build/edremit_pb.v" "$partition" \
  "$build/cells.v" "$here/xprop_tb.sv" > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; fail "iverilog could not compile the top"; }
timeout "$sim_limit" vvp -n "$build/xprop.vvp" ${CORE_RESET_CYCLES:++core_reset_cycles=$CORE_RESET_CYCLES} \
  > "$build/xprop.log" 2>&1 || true
grep -vE "^(VCD|.*\\\$finish called)" "$build/xprop.log" | head -40
verdict=$(grep -E "^(PASS|FAIL) four-state" "$build/xprop.log" | tail -1 || true)
[ -n "$verdict" ] || fail "the simulation stopped without a verdict"
echo "top netlist $top, partition netlist $partition, $((SECONDS - start)) s"
[[ $verdict == PASS* ]] || fail "unknown control outputs or a failed transfer after reset"
echo "PASS xprop"
