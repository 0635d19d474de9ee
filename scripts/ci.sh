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

# Count a finished check and report it
record() {
  local name="$1"
  local status="$2"
  local start="$3"
  local end="${4:-$SECONDS}"
  local log="$logs/$name.log"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($((end - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL ($((end - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# Run one named check and count it
check() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "ci: $name: $*"
  local status=0
  "$@" >"$logs/$name.log" 2>&1 || status=$?
  record "$name" "$status" "$start"
}

# Start a named check in the background, and count the started checks once
# they end
background=()
start_check() {
  local name="$1"
  shift
  echo "ci: $name: $* (in the background)"
  rm -f "$logs/$name.status"
  ( status=0; "$@" >"$logs/$name.log" 2>&1 || status=$?; echo "$status $SECONDS" >"$logs/$name.status" ) &
  background+=("$name:$!:$SECONDS")
}

finish_checks() {
  local entry name pid start status end
  for entry in "${background[@]}"; do
    IFS=: read -r name pid start <<<"$entry"
    wait "$pid"
    read -r status end <"$logs/$name.status" || status=missing
    record "$name" "$status" "$start" "$end"
  done
  background=()
}

# Compare the locked limits
check lock signoff lock

# Confirm the design descriptions match the file lists
check design-json python3 scripts/design_json.py --check

# Apply the ECO's patch to a copy of the sources, which the top's checks take
check eco-source make eco-source

# Run the function checks of the partition and of the ECO's top side by side
# Each spends minutes in a few long bench runs that leave most cores idle, and
# the other level's runs take them. One after the other they took 21 minutes
# with 8 jobs.
start_check function-strip_group signoff run signoff/strip_group.toml --only lock,design,bench,coverage,mutants \
  --out "$logs/signoff_strip_group" -j "$jobs"
start_check function-count_core_eco signoff run signoff/count_core_eco.toml --only lock,design,bench,coverage,mutants \
  --out "$logs/signoff_count_core_eco" -j "$jobs"
finish_checks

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

# Prove each clock gate's group equal to the ungated partition of release 1.2,
# and see the proof fail on enables that leave out one input
check gate_proof-strip_group make gate_proof-strip_group
check gate_fault-strip_group make gate_fault-strip_group

# The decision valid bits under the core reset, and the same bench failing on
# a copy without one valid bit's reset
check valid_reset-strip_group make valid_reset-strip_group

# Judge constraints and taps early on every level under both grades
check early-strip_group make early-strip_group
check early-count_core make early-count_core

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
