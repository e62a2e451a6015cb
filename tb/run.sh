#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : build the top-level testbench and run every test
# -----------------------------------------------------------------------------
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${1:-build/bench}"
case "$build" in
  /*) ;;
  *) build="$root/$build" ;;
esac
mkdir -p "$build"

period_ns=1.176
threads="${BENCH_THREADS:-4}"

runs=(
  "+test=workload"
  "+test=resets"
  "+test=reset_timing"
  "+test=stamps"
  "+test=sweeps"
  "+test=coalesce"
  "+test=sw_merge"
  "+test=linger"
  "+test=linger_over"
  "+test=kicks"
  "+test=expiry_race"
  "+test=random_ready +seed=7"
  "+test=requeue_reuse"
  "+test=requeue_pair"
  "+test=sw_requeue"
  "+test=sw_fail_race"
  "+test=sw_window_full"
  "+test=deferred_count"
  "+test=deferred_stamps"
  "+test=chain_hits"
  "+test=fail_queue"
  "+test=mends"
  "+test=abort_others"
  "+test=apply_write"
  "+test=chain_redirect"
  "+test=chain_queued_hit"
)

# -----------------------------------------------------------------------------
# Sources: package first, then the units, the macro models and the bench
# -----------------------------------------------------------------------------
sources=("$root/rtl/fle_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$(basename "$file")" = "fle_pkg.sv" ] || sources+=("$file")
done
sources+=("$root"/model/*.sv)
sources+=("$root/tb/balkhash_fle_tb.sv" "$root/tb/balkhash_fle_probe_tb.sv")

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
if ! verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module balkhash_fle_probe_tb -I"$root/tb" -Mdir "$build/obj" -o balkhash_fle_tb \
      "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# -----------------------------------------------------------------------------
# Runs, each from the project root
# -----------------------------------------------------------------------------
passed=0
failed=0
cd "$root"
for run in "${runs[@]}"; do
  name="$(echo "$run" | sed 's/^+//; s/ +/,/g')"
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/balkhash_fle_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator appends its own lines, which begin with "- ", after the bench's last line
  last="$(grep -v '^- ' "$log" | tail -n 1)"
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-28s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
