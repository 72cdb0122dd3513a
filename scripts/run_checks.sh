#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_checks.sh : runs the project's check steps and counts them
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/checks
mkdir -p "$log_dir"

# Steps in order; a later step may need an earlier one's files
steps=(
  "period-files:make check-period"
  "base-lock:make signoff-front FRONT_CHECKS=lock,design THREADS=$threads"
  "eco-front-signoff:make eco-front THREADS=$threads"
  "synthesis:make synth-clean THREADS=$threads"
  "eco-synthesis:make eco-synth THREADS=$threads"
  "placement:make place THREADS=$threads"
  "floorplan-check:make check-floorplan THREADS=$threads"
  "slvt-cap:make slvt THREADS=$threads"
  "equivalence:make equivalence THREADS=$threads"
  "scan-shift:make check-scan-shift THREADS=$threads"
  "reset-known:make check-reset-known THREADS=$threads"
  "reset-paths:make check-reset-paths THREADS=$threads"
  "early-signoff:make signoff-early THREADS=$threads"
  "check-cases:make test-checks THREADS=$threads"
  "layout-cases:make test-layout-cases THREADS=$threads"
  "netlist-cases:make test-netlist-cases THREADS=$threads"
)

passed=0
failed=0
failed_names=()
for step in "${steps[@]}"; do
  name=${step%%:*}
  command=${step#*:}
  start=$(date +%s)
  echo "=== $name: $command"
  if $command > "$log_dir/$name.log" 2>&1 < /dev/null; then
    passed=$((passed + 1))
    echo "=== $name: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "=== $name: FAILED in $(( $(date +%s) - start )) s, last lines of $log_dir/$name.log:"
    tail -n 40 "$log_dir/$name.log"
  fi
  grep -E "^(SIGNOFF|PASS|FAIL|figures:|layout|check|sim:|slvt|equivalence|synthesis)" "$log_dir/$name.log" | tail -n 25
done

[ $failed -eq 0 ] || echo "failed steps: ${failed_names[*]}"
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
