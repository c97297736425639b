#!/bin/bash
# Figures of one level's final database, in openroad
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scripts/figures.sh [--trial] [--spef FILE] [--part-lib FILE] ODB
The top's clock figures need its SPEF (default: beside ODB) and the partition's slow Liberty (default:
its ORFS results). --trial estimates parasitics from placement where the SPEF is missing."

trial=0
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --trial) trial=1; shift ;;
    --spef) export FIGURES_SPEF=$(realpath -m "$2"); shift 2 ;;
    --part-lib) export FIGURES_PART_LIB=$(realpath -m "$2"); shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [[ $# -ne 1 ]]; then
  echo "$usage" >&2
  exit 2
fi

export FIGURES_ODB=$(realpath -m "$1")
export FIGURES_TRIAL=$trial
openroad -no_init -no_splash -threads 4 -exit "$root/scripts/figures.tcl"
