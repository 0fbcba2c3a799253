#!/bin/bash
# Simulator run of a file list
# Arguments: file list, top module, then plusargs. Runs are four-state, start
# from X and leave out timing blocks, so netlists run with zero delay.
set -euo pipefail
list=$1
top=$2
shift 2
exec poppy sim -nospecify --threads "${SIM_THREADS:-1}" -f "$list" --top "$top" "$@"
