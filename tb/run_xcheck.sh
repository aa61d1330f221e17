#!/usr/bin/env bash
# Four-state check of the control outputs through both resets (Icarus)

set -euo pipefail

cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

source tb/icarus.sh
icarus_build vrf_xcheck_tb tb/vrf_xcheck_tb.sv "$work/xcheck.vvp"

# print the run and return its verdict line
simulate() {
  local log="$work/xcheck_$1.log"
  vvp -n "$work/xcheck.vvp" "+fault=$1" > "$log" 2>&1 || true
  sed 's/^/  /' "$log"
  if grep -q "BENCH FAIL" "$log"; then
    echo FAIL
  elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo PASS
  else
    echo NONE
  fi
}

echo "simulating the clean run"
verdict=$(simulate none)
echo "$verdict" | sed '$d'
if [ "$(echo "$verdict" | tail -n 1)" != PASS ]; then
  echo "xcheck: FAIL (clean run)"
  exit 1
fi

# each bad input must fail the check
for fault in no_core_reset late_core; do
  echo "simulating with fault $fault"
  verdict=$(simulate "$fault")
  echo "$verdict" | sed '$d'
  if [ "$(echo "$verdict" | tail -n 1)" != FAIL ]; then
    echo "xcheck: FAIL (fault $fault was not seen)"
    exit 1
  fi
done
echo "xcheck: PASS (clean run passes, 2 of 2 faults fail)"
