#!/bin/bash
# Four-state simulation of one testbench: sim_run.sh [--gates] [--random-start SEED MODULE] FILELIST TOP [PLUSARGS..]
# --gates turns off the cell models' specify blocks, so a netlist runs with zero delay from X.
# --random-start runs every instance of MODULE in two states from random register values drawn with SEED.
set -u
options=()
while true; do
  case "${1:-}" in
    --gates)
      options+=(-nospecify)
      shift
      ;;
    --random-start)
      options+=("--two-state=random:$2" --two-state-module "$3")
      shift 3
      ;;
    *)
      break
      ;;
  esac
done
filelist=$1
top=$2
shift 2
exec poppy sim -f "$filelist" --top "$top" --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" \
  "${options[@]}" "$@"
