#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : formal check that the chain queue never refuses
# -----------------------------------------------------------------------------
# Usage: run.sh BUILD_DIR TASK [RTL_DIR]
# TASK is bmc, prove or cover of chain_ready.sby. The exit status is that of
# the solver run, so a failed, unknown or timed-out check fails.
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${1:?build folder}"
task="${2:?task}"
rtl="$(cd "${3:-$root/rtl}" && pwd)"

mkdir -p "$build"
sed -e "s#@RTL@#$rtl#" -e "s#@MODEL@#$root/model#" -e "s#@HERE@#$root/tests/formal#" \
  "$root/tests/formal/chain_ready.sby" > "$build/chain_ready.sby"

cd "$build"
start=$(date +%s)
sby -f chain_ready.sby "$task" > "chain_ready_$task.log" 2>&1
status=$?
grep -E "summary: (engine|Elapsed clock)|Assert failed|Unreached|Reached cover|DONE" "chain_ready_$task.log"
echo "chain_ready $task on $rtl: exit $status after $(( $(date +%s) - start )) s"
exit $status
