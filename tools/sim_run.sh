#!/bin/bash
# Four-state simulation of one testbench: sim_run.sh [--gates] FILELIST TOP [PLUSARGS..]
# --gates turns off the cell models' specify blocks, so a netlist runs with zero delay from X.
set -u
specify=()
if [ "${1:-}" = "--gates" ]; then
  specify=(-nospecify)
  shift
fi
filelist=$1
top=$2
shift 2
exec poppy sim -f "$filelist" --top "$top" --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" \
  "${specify[@]}" "$@"
