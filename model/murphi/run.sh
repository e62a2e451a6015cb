#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : build and check the protocol models
# -----------------------------------------------------------------------------
set -euo pipefail

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-300}
models=${MODELS:-protocol pipeline window rewind}
mkdir -p "$build_dir"

status=0
for model in $models; do
  rumur --threads "$threads" --pack-state off --output "$build_dir/$model.c" "$source_dir/$model.m"
  cc -O2 -mcx16 -o "$build_dir/$model" "$build_dir/$model.c" -lpthread

  # A model past the limit, five minutes unless set, counts as a failure
  start=$(date +%s)
  if timeout "$limit" "$build_dir/$model" > "$build_dir/$model.log" 2>&1; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  if ! grep -q "No error found" "$build_dir/$model.log"; then
    result=FAIL
    status=1
  fi
  seconds=$(( $(date +%s) - start ))

  states=$(grep -E "^[[:space:]]+[0-9]+ states," "$build_dir/$model.log" | tail -1 | sed 's/^[[:space:]]*//')
  printf "%-9s %-5s %4d s  %s\n" "$model" "$result" "$seconds" "${states:-no state count}"
done

exit $status
