#!/bin/sh
set -eu
list=$1
shift
test -n "${SIM_TOP:-}" || { echo "sim_list: no top module (SIM_TOP)"; exit 1; }

{
  for name in ${SIM_DEFINES:-}; do echo "-D$name"; done
  if [ -n "${SIM_TIMESCALE:-}" ]; then
    echo "--timescale"
    echo "$SIM_TIMESCALE"
  fi
  echo "--top"
  echo "$SIM_TOP"
  for folder in ${SIM_INCLUDES:-}; do echo "-I$folder"; done
  for file in "$@"; do echo "$file"; done
} > "$list"
