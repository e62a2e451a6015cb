#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# fourstate.sh : four-state simulation of a netlist testbench
# -----------------------------------------------------------------------------
# Usage: fourstate.sh TOP FILE_LIST [+PLUSARG ...]
# Exits non-zero when the build fails or the testbench calls $error or $fatal.
set -u

top="$1"
file_list="$2"
shift 2

# Specify blocks off: the cell models then act in zero delay, apart from the
# register outputs that the cell list delays
exec poppy sim -f "$file_list" --top "$top" -nospecify \
  --threads "${SIM_THREADS:-4}" --seed "${SIM_SEED:-1}" --error-exit 1 "$@"
