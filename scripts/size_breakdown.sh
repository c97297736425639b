#!/bin/bash
# Standard cells by unit at both levels, from the flow's own synthesis with each unit kept as a module
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scripts/size_breakdown.sh [PARTITION_NETLIST TOP_NETLIST]
The netlists of record default to the flow's runs p5 (partition) and v12 (top) in build/."
if [[ $# -ne 0 && $# -ne 2 ]]; then
  echo "$usage" >&2
  exit 2
fi

work=$root/build/size
threads=1
# percent, units against the netlist of record
tolerance=10
part_record=$(realpath -m "${1:-$root/build/pb_partition/results/asap7/pb_partition/p5/1_2_yosys.v}")
top_record=$(realpath -m "${2:-$root/build/edremit_pb/results/asap7/edremit_pb/v12/1_2_yosys.v}")

# abc stalls without a terminal type or a writable TMPDIR
export TMPDIR=/tmp
export TERM=${TERM:-dumb}

commit=$(git -C "$root" rev-parse --short HEAD)
if ! git -C "$root" diff --quiet HEAD -- rtl flow; then
  commit="$commit with local changes to rtl/ or flow/"
fi
mkdir -p "$work"

# Reads a stat report and prints one line per unit: unit, flops, logic cells, macros. A unit is the
# first instance below the level, taken from the front end's module names (pb_syndrome$pb_partition.u_syndrome),
# and the level's own module counts as one more. Flops include latches and exclude clock gates. Every line of
# the report must be understood, so a change in its format stops the script.
stat_units() {
  awk -v level="$2" '
    function fail(message) {
      printf "%s:%d: %s\n", FILENAME, FNR, message > "/dev/stderr"
      failed = 1
      exit 1
    }

    /^=== .* ===$/ {
      module = ($2 == "design" && $3 == "hierarchy") ? "" : $2
      if (module != "") {
        modules[module] = 1
      }
      started = 1
      listing = 0
      next
    }
    !started || /^[ \t]*$/ || /^[ \t]*[+|]/ || /^[ \t]*Chip area/ || /^[ \t]*of which used/ {
      next
    }
    $1 !~ /^([0-9]+|-)$/ {
      fail("unparsed line: " $0)
    }

    {
      first = 2
      if (NF >= 3 && $2 ~ /^(-|[0-9.]+([eE][-+]?[0-9]+)?)$/) {
        first = 3
      }
      label = $first
      for (i = first + 1; i <= NF; i++) {
        label = label " " $i
      }
    }
    label ~ /^(public )?(wires|wire bits)$/ || label ~ /^(ports|port bits|memories|memory bits|processes)$/ {
      next
    }
    label == "cells" {
      if (module == "") {
        grand = $1
      } else {
        cells[module] = $1
      }
      listing = 0
      next
    }
    label == "submodules" {
      listing = 1
      next
    }
    label ~ / / {
      fail("unparsed line: " $0)
    }

    # the tree and the type totals of the hierarchy summary repeat the modules
    module == "" {
      next
    }
    listing {
      instances[label] += $1
      next
    }
    label ~ /_ASAP7_75t_[LRS]$/ {
      if (label ~ /^(DFF|SDF|ASYNC_DFF|DHL|DLL)/) {
        flops[module] += $1
      } else {
        logic[module] += $1
      }
      leaves[module] += $1
      next
    }
    label ~ /^(fakeram_|fakeregfile_)/ || label == "pb_partition" {
      macros[module] += $1
      leaves[module] += $1
      next
    }
    {
      fail("unknown cell type " label " in " module)
    }

    END {
      if (failed) {
        exit 1
      }
      if (!(level in modules)) {
        fail("no statistics for " level)
      }
      for (module in modules) {
        if (!(module in cells)) {
          fail("no cell count for " module)
        }
        if (leaves[module] != cells[module]) {
          fail(module ": cell types add up to " leaves[module] " of " cells[module])
        }
        if (instances[module] > 1) {
          fail(module " has " instances[module] " instances, counts are per instance")
        }
        sum += cells[module]
        unit = level
        if (module != level) {
          start = index(module, "$" level ".")
          if (start == 0) {
            fail("module " module " is not named after an instance in " level)
          }
          unit = substr(module, start + length(level) + 2)
          sub(/\..*/, "", unit)
        }
        unit_flops[unit] += flops[module]
        unit_logic[unit] += logic[module]
        unit_macros[unit] += macros[module]
      }
      if (grand != "" && grand != sum) {
        fail("hierarchy total " grand " against " sum " in the modules")
      }
      for (unit in unit_flops) {
        print unit, unit_flops[unit] + 0, unit_logic[unit] + 0, unit_macros[unit] + 0
      }
    }
  ' "$1"
}

# Levels: the make prefix and the units kept as modules. Wrappers of clock gates, banks, register files and
# synchronizers are left to flatten into their unit.
for level in pb_partition edremit_pb; do
  case $level in
    pb_partition)
      prefix=PART
      units="pb_rs_encoder pb_syndrome pb_erasure_decoder pb_desc_stage"
      record=$part_record
      ;;
    edremit_pb)
      prefix=TOP
      units="pb_write_ingress pb_write_steer pb_free_list pb_queue_mgr pb_read_return pb_apb_regs pb_desc_stage pb_reset_sync"
      record=$top_record
      ;;
  esac
  level_work=$work/$level
  stat=$level_work/reports/asap7/$level/units/synth_stat.txt
  hook=$work/${level}_units.tcl
  log=$work/${level}_synth.log
  csv=$root/runs/size-$level.csv

  # count the flat netlist of record first, so that a bad one stops the run early
  test -f "$record" || { echo "$level: no netlist of record at $record" >&2; exit 1; }
  record_stat=$work/${level}_record_stat.txt
  yosys -q -p "read_verilog $record; hierarchy -top $level; tee -q -o $record_stat stat" > "$work/${level}_record.log" 2>&1 \
    || { tail -n 20 "$work/${level}_record.log" >&2; echo "$level: yosys could not read $record" >&2; exit 1; }
  record_rows=$(stat_units "$record_stat" "$level")

  # keep the units, on top of the config's own hook
  config_hook=$(make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
    "DESIGN_CONFIG=$root/flow/$level/config.mk" "WORK_HOME=$work" print-SYNTH_CANONICALIZE_TCL |
    sed -n 's/^SYNTH_CANONICALIZE_TCL: *//p')
  {
    if [[ -n $config_hook ]]; then
      echo "source $config_hook"
    fi
    for unit in $units; do
      echo "select -assert-min 1 {$unit\$*}"
      echo "setattr -mod -set keep_hierarchy 1 {$unit\$*}"
    done
  } > "$hook"

  # synthesis as the flow runs it, into a variant of its own
  rm -rf "$level_work"
  echo "$level: synthesis with $units kept, log in $log"
  if ! make -C "$root" --no-print-directory "$level-synth" "${prefix}_WORK=$level_work" "${prefix}_VARIANT=units" \
      "${prefix}_THREADS=$threads" "SYNTH_CANONICALIZE_TCL=$hook" > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    echo "$level: synthesis failed" >&2
    exit 1
  fi
  test -s "$stat" || { echo "$level: no statistics in $stat" >&2; exit 1; }

  rows=$(stat_units "$stat" "$level")
  read -r flops logic macros < <(awk '{ f += $2; l += $3; m += $4 } END { print f, l, m }' <<< "$rows")
  read -r record_flops record_logic record_macros < <(awk '{ f += $2; l += $3; m += $4 } END { print f, l, m }' <<< "$record_rows")
  total=$((flops + logic))
  record_total=$((record_flops + record_logic))
  difference=$(awk -v a="$total" -v b="$record_total" 'BEGIN { printf "%+.1f", 100 * (a - b) / b }')
  echo "$level: units $total cells ($flops flops, $logic logic, $macros macros), netlist of record" \
       "$record_total ($record_flops flops, $record_logic logic, $record_macros macros), $difference%"

  # Kept modules stop optimization at their ports, so the totals differ by a few percent.
  if ! awk -v d="$difference" -v t="$tolerance" 'BEGIN { exit !(d <= t && d >= -t) }'; then
    echo "$level: the units differ from the netlist of record by $difference%, more than $tolerance%" >&2
    exit 1
  fi
  if [[ $macros -ne $record_macros ]]; then
    echo "$level: $macros macros against $record_macros in the netlist of record" >&2
    exit 1
  fi

  # units by name, then the level's own module and the total
  {
    echo "# Generated by scripts/size_breakdown.sh at $commit, from ORFS synthesis with the units kept as modules" \
         "(macros not counted, netlist of record $(basename "$(dirname "$record")") $record_total cells)"
    echo "unit,flops,logic_cells,total"
    sort <<< "$rows" | awk -v level="$level" '
      $1 != level { print $1 "," $2 "," $3 "," $2 + $3 }
      $1 == level { own = "own," $2 "," $3 "," $2 + $3 }
      { flops += $2; logic += $3 }
      END { print own; print "total," flops "," logic "," flops + logic }
    '
  } > "$csv"
  echo "$level: written to runs/size-$level.csv"
done
