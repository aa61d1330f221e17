#!/usr/bin/env bash
# Debug vector accesses against the pipeline in the deciding cycle (Icarus)

set -euo pipefail

test=${1:-}
if [ "$test" != read ] && [ "$test" != write ]; then
  echo "usage: tb/run_cancel.sh read|write" >&2
  exit 2
fi

cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

source tb/icarus.sh
icarus_build vrf_cancel_tb tb/vrf_cancel_tb.sv "$work/cancel.vvp"

echo "simulating +test=$test"
vvp -n "$work/cancel.vvp" "+test=$test" 2>&1 | tee "$work/cancel.log"

# pass only when the verdict is BENCH PASS, and no BENCH FAIL, no failed assertion of the RTL and
# no simulator error was printed (Icarus prints ERROR or VVP ERROR and goes on)
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/cancel.log" | tail -n 1 || true)
if grep -q -E "BENCH FAIL|^ERROR|VVP ERROR" "$work/cancel.log" || [ "$verdict" != "BENCH PASS" ]; then
  echo "$test-cancel: FAIL"
  exit 1
fi
echo "$test-cancel: PASS"
