#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
logs=build/ci
mkdir -p "$logs"
passed=0
open=0
failed=0
failures=()

# Count a finished check and report it. A failed check that the pending list
# names stays open, and a listed check that passes fails.
record() {
  local name="$1"
  local status="$2"
  local start="$3"
  local end="${4:-$SECONDS}"
  local log="$logs/$name.log"
  local verdict
  verdict=$(scripts/open_row.sh "$name" "$status")
  case "$verdict" in
    pass)
      passed=$((passed + 1))
      echo "ci: $name: pass ($((end - start)) s)"
      ;;
    open:*)
      open=$((open + 1))
      echo "ci: $name: OPEN ($((end - start)) s), listed in signoff/pending:${verdict#open:}"
      echo "ci: $name: last lines of $log:"
      tail -n 15 "$log" | sed 's/^/    /'
      ;;
    *)
      local detail="${verdict#FAIL}"
      detail="${detail#: }"
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: $name: FAIL ($((end - start)) s)${detail:+, $detail}, last lines of $log:"
      tail -n 15 "$log" | sed 's/^/    /'
      ;;
  esac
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

# Run the flow's checks one after the other once the partition's function
# checks end, while the top's last mutant runs leave cores idle. Started beside
# both, they slowed the benches' builds and runs by more than they took.
flow_steps=(
  # Repeat at the 82.5 MHz grade's period only the bench runs whose outcome
  # the period can change: it moves clk edges against ring_clk edges, so the
  # runs of the crossings and the resets. The other runs, coverage and mutants
  # see the same cycles at either period, and the whole bench runs at both
  # periods in make signoff.
  "bench_period-82mhz make bench_period-82mhz"

  # Place the partition and hold it to its floorplan and scan targets, then
  # build its clock tree and repair it, and hold it to the 50% utilisation
  "place-strip_group make place-strip_group"
  "gate-strip_group make gate-strip_group"
  "floorplan-strip_group make check-strip_group"
  "utilisation-strip_group make check_utilisation-strip_group"

  # Route the partition and hold its spare groups to the specification
  "spares-strip_group make spare_check-strip_group"

  # Prove the placed partition equal to its RTL
  "equiv-strip_group make equiv-strip_group"

  # Prove each clock gate's group equal to the ungated partition of release
  # 1.2, and see the proof fail on enables that leave out one input
  "gate_proof-strip_group make gate_proof-strip_group"
  "gate_fault-strip_group make gate_fault-strip_group"

  # The decision valid bits under the core reset, and the same bench failing
  # on a copy without one valid bit's reset
  "valid_reset-strip_group make valid_reset-strip_group"

  # The held status words of both levels under the core reset, and the same
  # bench failing on release 1.5's hold enable
  "status_hold make status_hold"

  # Bench runs failing on faulty copies of the ECO's RTL: the saturated-increment
  # field cases, and the core reset case of a view_trig level sampled before
  # rst_n falls
  "eco_fault make eco_fault"

  # Judge constraints and taps early on every level under both grades
  "early-strip_group make early-strip_group"
  "early-count_core make early-count_core"
)

flow_chain() {
  local step name run start status
  for step in "${flow_steps[@]}"; do
    read -r name run <<<"$step"
    start=$SECONDS
    status=0
    $run >"$logs/$name.log" 2>&1 || status=$?
    echo "$status $start $SECONDS" >"$logs/$name.status"
  done
}

IFS=: read -r _ first_pid _ <<<"${background[0]}"
wait "$first_pid"
for step in "${flow_steps[@]}"; do
  read -r name run <<<"$step"
  rm -f "$logs/$name.status"
  echo "ci: $name: $run (after the partition's function checks)"
done
flow_chain

# Count every check once all have ended
finish_checks
for step in "${flow_steps[@]}"; do
  read -r name run <<<"$step"
  if ! read -r status start end <"$logs/$name.status"; then
    status=missing
    start=$SECONDS
    end=$SECONDS
  fi
  record "$name" "$status" "$start" "$end"
done

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
