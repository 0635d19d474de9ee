#!/usr/bin/env bash
# Open rows of the project's own checks
#
# scripts/open_row.sh CHECK STATUS [PENDING]
# prints the verdict of a finished check against the project's rows of the
# pending list (keys without a colon; sign-off's own rows have one):
#   pass    the check passed and no row names it
#   open    the check failed and a row names it, with the row's reason
#   FAIL    the check failed and no row names it, or a row names a check that
#           passed and must go
# Exit 0 for pass and open, 1 for FAIL.
set -uo pipefail

check="${1:?usage: open_row.sh CHECK STATUS [PENDING]}"
status="${2:?usage: open_row.sh CHECK STATUS [PENDING]}"
pending="${3:-signoff/pending}"

# Find the check's row
reason=""
listed=0
if [ -f "$pending" ]; then
  while read -r key rest; do
    case "$key" in
      "" | "#"* | *:*) continue ;;
    esac
    if [ "$key" = "$check" ]; then
      listed=1
      reason="$rest"
    fi
  done <"$pending"
fi

# Judge it
if [ "$status" = 0 ] && [ "$listed" = 0 ]; then
  echo "pass"
  exit 0
elif [ "$status" != 0 ] && [ "$listed" = 1 ]; then
  if [ -z "$reason" ]; then
    echo "FAIL: the row of $check in $pending gives no reason"
    exit 1
  fi
  echo "open: $reason"
  exit 0
elif [ "$status" = 0 ]; then
  echo "FAIL: $check passed, so its row in $pending must be removed"
  exit 1
fi
echo "FAIL"
exit 1
