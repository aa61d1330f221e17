#!/usr/bin/env bash
# Debug write data hold check on the top bench's runs and on broken debug cores (Verilator)

set -euo pipefail

cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# build the top bench with the hold check bound in, and with the given debug core
bench_build() {
  local name=$1
  local core=$2
  local files=()
  for file in $(python3 -c 'import json; print(" ".join(json.load(open("designs/vrf_top.json"))["files"]))'); do
    if [ "$file" = rtl/vrf_debug_core.sv ]; then
      files+=("$core")
    else
      files+=("$file")
    fi
  done
  echo "$name: building the bench with $core"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique -j "${THREADS:-2}" -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
      --top-module vrf_tb -o bench --Mdir "$work/$name" -Itb -Irtl \
      tb/models/fakeregfile_64x64.sv "${files[@]}" tb/vrf_tb.sv tb/vrf_wdata_hold.sv > "$work/$name.build.log" 2>&1; then
    tail -n 20 "$work/$name.build.log"
    echo "wdata-hold: FAIL ($name does not build)"
    exit 1
  fi
}

# run every run of the bench on the debug core as it is
bench_build as_is rtl/vrf_debug_core.sv
even_total=0
odd_total=0
run=0
while read -r -a run_args; do
  run=$((run + 1))
  log="$work/as_is.$run.log"
  "$work/as_is/bench" "${run_args[@]}" +period_ns=1.111 > "$log" 2>&1 || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  counts=$(grep -E "^access_wdata hold:" "$log" || true)
  echo "as_is ${run_args[*]}: ${verdict:-no verdict}; ${counts#access_wdata hold: }"
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    grep "BENCH FAIL" "$log" || tail -n 5 "$log"
    echo "wdata-hold: FAIL (the debug core fails the run ${run_args[*]})"
    exit 1
  fi
  even=$(sed -n 's/.*checked in \([0-9]*\) cycles of even-bank.*/\1/p' <<< "$counts")
  odd=$(sed -n 's/.* and \([0-9]*\) of odd-bank.*/\1/p' <<< "$counts")
  even_total=$((even_total + ${even:-0}))
  odd_total=$((odd_total + ${odd:-0}))
done < <(python3 -c 'import json; print("\n".join(json.load(open("designs/vrf_top.json"))["bench"]["plusargs"]))')
echo "as_is: $even_total even-bank and $odd_total odd-bank write cycles judged over $run runs"
if [ "$even_total" -eq 0 ] || [ "$odd_total" -eq 0 ]; then
  echo "wdata-hold: FAIL (the check judged no even-bank or no odd-bank write)"
  exit 1
fi

# each broken copy must fail the debug run on the edge that it moves
# Both copies still write the right data to the banks, so only the hold check can catch them.
for broken in late:starts cleared:ends; do
  name=${broken%%:*}
  edge=${broken##*:}
  mkdir -p "$work/$name.rtl"
  cp rtl/vrf_debug_core.sv "$work/$name.rtl/vrf_debug_core.sv"
  patch --quiet -d "$work/$name.rtl" -p2 < "tests/cases/patches/wdata_$name.patch"
  bench_build "$name" "$work/$name.rtl/vrf_debug_core.sv"
  "$work/$name/bench" +test=debug +period_ns=1.111 > "$work/$name.log" 2>&1 || true
  echo "$name +test=debug: $(grep -E "^BENCH" "$work/$name.log" | tail -n 1 || echo "no verdict")"
  if ! grep -q "^BENCH FAIL: access_wdata changed at the edge that $edge a debug vector write cycle" "$work/$name.log"; then
    echo "wdata-hold: FAIL (the check did not catch the $name copy at the edge that $edge the write cycle)"
    exit 1
  fi
done
echo "wdata-hold: PASS"
