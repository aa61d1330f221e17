#!/bin/bash
# ECO on the routed database
set -euo pipefail
build_dir=${BUILD_DIR:-build/$LEVEL}
eco_script=${ECO_SCRIPT:-flow/scripts/eco.tcl}
rm -f "$build_dir/6_1_eco.odb" "$build_dir/reports/eco_repair.txt"

# repair timing and electrical misses
echo "eco: repairing $build_dir/5_route.odb"
env ECO_STEP=repair openroad -no_init -threads "$THREADS" -exit "$eco_script"
read -r outcome cells < "$build_dir/reports/eco_repair.txt"

# route the changed nets in rounds
if [ "$outcome" = "changed" ]; then
  echo "eco: routing the nets of $cells changed cells"
  env ROUTE_FROM=6_0_eco ROUTE_DB=6_1_eco ROUTE_REPORT=eco bash flow/scripts/route_rounds.sh
else
  echo "eco: no repair needed"
  cp "$build_dir/5_route.odb" "$build_dir/6_1_eco.odb"
fi

# time the result
env ECO_STEP=report openroad -no_init -threads "$THREADS" -exit "$eco_script"

# Setup that the routes lost is taken back by threshold swaps, which keep every wire
# (ECO_STEP=threshold), and the result is timed again.
wns=$(awk '$1 == "wns_ss_ps" {print $2}' "$build_dir/reports/eco_summary.txt")
if [ -z "$wns" ]; then
  echo "eco: no setup figure in $build_dir/reports/eco_summary.txt"
  exit 1
fi
if awk -v w="$wns" 'BEGIN {exit !(w < 0)}'; then
  echo "eco: routes end at $wns ps of setup at ss; swapping thresholds"
  cp "$build_dir/reports/eco_summary.txt" "$build_dir/reports/eco_summary_routes.txt"
  env ECO_STEP=threshold openroad -no_init -threads "$THREADS" -exit "$eco_script"
  env ECO_STEP=report openroad -no_init -threads "$THREADS" -exit "$eco_script"
fi
