#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one named check and count it
check() {
  local name="$1"
  shift
  local log="$logs/$name.log"
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# Compare the locked limits
check lock signoff lock

# Confirm the design descriptions match the file lists
check design-json python3 scripts/design_json.py --check

# Apply the ECO's patch to a copy of the sources, which the top's checks take
check eco-source make eco-source

# Run the function checks of the partition and of the ECO's top
check function-strip_group signoff run signoff/strip_group.toml --only lock,design,bench,coverage,mutants \
  --out "$logs/signoff_strip_group" -j "$jobs"
check function-count_core_eco signoff run signoff/count_core_eco.toml --only lock,design,bench,coverage,mutants \
  --out "$logs/signoff_count_core_eco" -j "$jobs"

# Repeat at the 82.5 MHz grade's period only the bench runs whose outcome the
# period can change: it moves clk edges against ring_clk edges, so the runs of
# the crossings and the resets. The other runs, coverage and mutants see the
# same cycles at either period, and the whole bench runs at both periods in
# make signoff.
check bench_period-82mhz make bench_period-82mhz

# Place the partition and hold it to its floorplan and scan targets
check place-strip_group make place-strip_group
check gate-strip_group make gate-strip_group
check floorplan-strip_group make check-strip_group

# Prove the placed partition equal to its RTL
check equiv-strip_group make equiv-strip_group

# Judge constraints and taps early on every level under both grades
check early-strip_group make early-strip_group
check early-count_core make early-count_core

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
