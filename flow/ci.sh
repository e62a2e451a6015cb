#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : checks run on every landing
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

config=signoff/balkhash_fle.toml
build=build/balkhash_fle
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
failures=()

# One check: its name, then the command. Output goes to a log of its own.
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-22s %5d s  (log %s)\n' "$name" $((SECONDS - start)) "$logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# =============================================================================
# Function: lock, design, bench, coverage and mutants, beside the layout
# =============================================================================
signoff run "$config" --only lock,design,bench,coverage,mutants -j 6 \
  --out build/signoff/ci_function > "$logs/function_run.log" 2>&1 &
function_job=$!

check lint make lint

# =============================================================================
# Layout through global placement, its checks and equivalence
# =============================================================================
check place_gp         make place_gp BUILD=$build NUM_CORES=8
check flow_checks      make flow_checks BUILD=$build NUM_CORES=8
check flow_checks_case make flow_checks_case BUILD=$build NUM_CORES=8
check equivalence      make equiv_place BUILD=$build NUM_CORES=8
check early            signoff run "$config" --early "$build/gp.def" --out build/signoff/ci_early

# Global placement leaves cells overlapping the keep-out until they are
# legalised, so the floorplan check reads the detailed placement
check place            make place BUILD=$build NUM_CORES=8
check floorplan        make check_floorplan BUILD=$build
check floorplan_case   make check_floorplan_case

# =============================================================================
# Function results
# =============================================================================
check signoff_function wait $function_job
tr '\r' '\n' < "$logs/function_run.log" | grep -a -E "^(PASS|FAIL|N/A|SIGNOFF)|^ +(fail|note)" | head -40

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
