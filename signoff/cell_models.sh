#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# cell_models.sh : kit cell models for gate-level simulation
# -----------------------------------------------------------------------------
# Writes the kit's behavioural models for every threshold voltage into the
# folder given, with a list of them (cells.f) for the simulator.
set -eu

out="$1"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$out"

# The kit has models for RVT only, and LVT and SLVT cells share their
# functions, so each copy only renames the modules. Register and latch outputs
# get 20 ps, so that no capture depends on the order in which the simulator
# settles a zero-delay clock tree.
: > "$out/cells.f"
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    source_file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_*.v)
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
        -e 's/^\(\s*\)buf (\(QN\|Q\),/\1buf #0.02 (\2,/' \
        "$source_file" > "$out/${group}_${vt}.v"
    echo "$out/${group}_${vt}.v" >> "$out/cells.f"
  done

  # Taps, fillers and decaps have no function
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$kit/empty.v" > "$out/physical_${vt}.v"
  echo "$out/physical_${vt}.v" >> "$out/cells.f"
done

# A copy without delayed outputs would race, so the edit is checked
delayed=$(grep -c 'buf #0.02 (Q' "$out/SEQ_R.v" || true)
if [ "$delayed" -lt 20 ]; then
  echo "cell_models: only $delayed register outputs delayed in $out/SEQ_R.v" >&2
  exit 1
fi
