#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# reset_x.sh : four-state reset simulation of a netlist
# -----------------------------------------------------------------------------
# Usage: reset_x.sh NETLIST WORK_DIR
# Every register starts unknown. Exits 0 only when no control output is
# unknown from 16 core cycles into the first reset to the end of the run.
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
netlist="$(realpath "$1")"
work="$2"
simulator="${SIMULATOR:-$root/tools/fourstate.sh}"

if [ ! -s "$netlist" ]; then
  echo "FAIL  reset_x: $netlist is missing or empty"
  exit 1
fi
mkdir -p "$work"
work="$(realpath "$work")"

# =============================================================================
# Cell models and sources
# =============================================================================
bash "$root/signoff/cell_models.sh" "$work/cells" || exit 1

{
  cat "$work/cells/cells.f"
  echo "$root/model/fakeram7_256x256.sv"
  echo "$root/model/fakeram_256x128.sv"
  echo "$root/model/fakeregfile_64x64.sv"
  echo "$root/rtl/fle_pkg.sv"
  echo "$netlist"
  echo "$root/signoff/reset_x_tb.sv"
} > "$work/reset_x.f"

# =============================================================================
# Simulation
# =============================================================================
start=$(date +%s)
"$simulator" reset_x_tb "$work/reset_x.f" > "$work/reset_x.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^(UNKNOWN|FIGURE|reset_x)" "$work/reset_x.log"
if [ $status -ne 0 ] || ! grep -q "^reset_x PASS" "$work/reset_x.log"; then
  grep -m 5 -iE "error" "$work/reset_x.log" | grep -v "reset_x FAIL"
  echo "FAIL  reset_x: $netlist (${seconds} s, log $work/reset_x.log)"
  exit 1
fi
echo "PASS  reset_x: $netlist (${seconds} s)"
