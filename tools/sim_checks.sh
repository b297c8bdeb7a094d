#!/usr/bin/env bash
# Simulator runner for the scan and reset checks

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "sim_checks: usage: $0 FILE_LIST TOP [PLUSARGS...]" >&2
  exit 2
fi
file_list=$1
top=$2
shift 2

if ! command -v poppy > /dev/null; then
  echo "sim_checks: poppy is not on PATH" >&2
  exit 2
fi
if [ ! -f "$file_list" ]; then
  echo "sim_checks: no file list $file_list" >&2
  exit 2
fi

# Run in four states with specify paths off, so that netlists start from X
echo "sim_checks: $(poppy --version | head -n 1)"
exec poppy sim -f "$file_list" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads "${SIM_THREADS:-1}" --seed "${SIM_SEED:-1}" "$@"
