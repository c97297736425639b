#!/bin/bash
# Flat timing of edremit_pb in sta, one mode and corner per call
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scripts/flat_timing.sh [--trial] [--part DIR] [--top DIR] [--part-netlist FILE] [--top-netlist FILE]
       [--part-spef FILE] [--top-spef FILE] [--part-signoff DIR] [--top-signoff DIR] [--threads N] [--bus-paths]
       MODE CORNER CSV
MODE is func or shift, CORNER slow or fast, CSV the port table to write. DIR holds 6_final.v and
6_final.spef (default: each level's ORFS results). --trial times without a missing SPEF. --bus-paths also
lists the worst path through each port bus of each instance, with the macros on it. --part-signoff and
--top-signoff name a sign-off run's folder instead, whose layout/final.v and parasitics/SS.spef or FF.spef
(by CORNER) are read."

part=$root/build/pb_partition/results/asap7/pb_partition/base
top=$root/build/edremit_pb/results/asap7/edremit_pb/base
trial=0
threads=4
bus_paths=0
part_netlist=
top_netlist=
part_spef=
top_spef=
part_signoff=
top_signoff=
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --trial) trial=1; shift ;;
    --threads) threads=$2; shift 2 ;;
    --bus-paths) bus_paths=1; shift ;;
    --part) part=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --part-spef) part_spef=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --part-signoff) part_signoff=$2; shift 2 ;;
    --top-signoff) top_signoff=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [[ $# -ne 3 ]]; then
  echo "$usage" >&2
  exit 2
fi

export FLAT_MODE=$1
export FLAT_CORNER=$2
export FLAT_PORTS_CSV=$(realpath -m "$3")
export FLAT_TRIAL=$trial
export FLAT_THREADS=$threads
export FLAT_BUS_PATHS=$bus_paths
# A sign-off run's extraction, one SPEF a corner, with its netlist as exported beside it. Its SPEF names the
# divider '|' and keeps the flat netlist's slashes in its names; read so, 5,579 of the top's drivers found no
# parasitics (v19eco6). The copy read here names '/', as the flow's SPEF does, and its other lines are unchanged.
process=$([[ $2 == fast ]] && echo FF || echo SS)
log_dir=$(dirname "$(realpath -m "$3")")
mkdir -p "$log_dir"
signoff_spef() {
  local run=$1 level=$2 copy
  copy=$log_dir/${level}_$process.spef
  [[ -f $run/parasitics/$process.spef ]] || { echo "flat_timing: no $run/parasitics/$process.spef" >&2; exit 1; }
  sed '1,20s/^\*DIVIDER |$/*DIVIDER \//' "$run/parasitics/$process.spef" > "$copy"
  echo "$copy"
}
if [[ -n $part_signoff ]]; then
  part_netlist=$part_signoff/layout/final.v
  part_spef=$(signoff_spef "$part_signoff" part)
fi
if [[ -n $top_signoff ]]; then
  top_netlist=$top_signoff/layout/final.v
  top_spef=$(signoff_spef "$top_signoff" top)
fi

export FLAT_PART_NETLIST=$(realpath -m "${part_netlist:-$part/6_final.v}")
export FLAT_TOP_NETLIST=$(realpath -m "${top_netlist:-$top/6_final.v}")
export FLAT_PART_SPEF=$(realpath -m "${part_spef:-$part/6_final.spef}")
export FLAT_TOP_SPEF=$(realpath -m "${top_spef:-$top/6_final.spef}")

log=${FLAT_PORTS_CSV%.csv}.log
mkdir -p "$(dirname "$log")"
sta -no_init -no_splash -threads "$threads" -exit "$root/scripts/flat_timing.tcl" 2>&1 | tee "$log"
