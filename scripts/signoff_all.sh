#!/usr/bin/env bash
# Whole sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

flags="${SIGNOFF_FLAGS:-}"
grades="${GRADES:-75mhz 82mhz}"
own_checks="${OWN_CHECKS:?OWN_CHECKS is not set}"
logs="${SIGNOFF_LOGS:-build/signoff_steps}"
mkdir -p "$logs"
verdicts=()
failed=0

# Run one step, keep its log and note its verdict
step() {
  local name="$1"
  shift
  local log="$logs/$name.log"
  local start=$SECONDS
  echo "signoff: $name: $*"
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict=PASS
  [ "$status" -eq 0 ] || verdict=FAIL
  verdicts+=("$name: $verdict ($((SECONDS - start)) s)")
  [ "$verdict" = PASS ] || failed=$((failed + 1))
}

# Judge one level under one grade: only SIGNOFF PASS passes, since an open or
# partial run exits 0 too
judge() {
  local name="$1"
  local config="$2"
  local log="$logs/$name.log"
  local start=$SECONDS
  echo "signoff: $name: signoff run $config $flags"
  signoff run "$config" $flags 2>&1 | tee "$log"
  local last
  last=$(grep '^SIGNOFF ' "$log" | tail -n 1)
  local verdict=FAIL
  case "$last" in
    "SIGNOFF PASS"*) verdict=PASS ;;
    "SIGNOFF OPEN"*) verdict=OPEN ;;
  esac
  verdicts+=("$name: $verdict, ${last:-no verdict line} ($((SECONDS - start)) s)")
  [ "$verdict" = PASS ] || failed=$((failed + 1))
}

# Build every level, the ECO on the routed top, and the hand-off views
step layout-strip_group make layout-strip_group
step layout-count_core make layout-count_core
step layout-count_core_eco make layout-count_core_eco
step handoff make handoff

# Sign off the partition, then the ECO's top, under each grade
for grade in $grades; do
  suffix="_$grade"
  [ "$grade" = 75mhz ] && suffix=""
  judge "signoff-strip_group-$grade" "signoff/strip_group$suffix.toml"
  judge "signoff-count_core_eco-$grade" "signoff/count_core_eco$suffix.toml"
done

# Run the project's own checks
for check in $own_checks; do
  step "$check" make "$check"
done

# Print one verdict per step
echo
echo "signoff: verdicts"
for line in "${verdicts[@]}"; do
  echo "  $line"
done
if [ "$failed" -eq 0 ]; then
  echo "signoff: PASS, ${#verdicts[@]} steps"
else
  echo "signoff: FAIL, $failed of ${#verdicts[@]} steps did not pass"
fi
[ "$failed" -eq 0 ]
