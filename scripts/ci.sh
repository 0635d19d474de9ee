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

# Run the function checks of both levels
check function-strip_group signoff run signoff/strip_group.toml --only lock,design,bench,coverage,mutants \
  --out "$logs/signoff_strip_group" -j "$jobs"
check function-count_core signoff run signoff/count_core.toml --only lock,design,bench,coverage,mutants \
  --out "$logs/signoff_count_core" -j "$jobs"

# Run the bench at the 82.5 MHz grade's period too; coverage and mutants are
# the same RTL and bench as above
check function-strip_group-82mhz signoff run signoff/strip_group_82mhz.toml --only lock,design,bench \
  --out "$logs/signoff_strip_group_82mhz" -j "$jobs"
check function-count_core-82mhz signoff run signoff/count_core_82mhz.toml --only lock,design,bench \
  --out "$logs/signoff_count_core_82mhz" -j "$jobs"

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
