#!/bin/bash
# Lane IR probes on grid variants

# Run from a probe folder that holds setup/ (signoff_setup.py) and variants/NAME.odb
# (grid_variant.py); each variant's results go to variants/NAME/.
set -e
trials=$(cd "$(dirname "$0")" && pwd)
export OMP_NUM_THREADS=${THREADS:-3} OPENBLAS_NUM_THREADS=${THREADS:-3}

for variant in "$@"; do
  for net in VDD VSS; do
    echo "probe: $variant $net $(date +%T)"
    env DB=variants/$variant.odb NET=$net SETUP=setup OUT=variants/$variant SPICE=1 \
      openroad -no_init -no_splash -threads "${THREADS:-3}" -exit "$trials/ir_probe.tcl" \
      > variants/${variant}_$net.log 2>&1
    grep -E "Worstcase IR drop|Percentage drop" variants/${variant}_$net.log

    # follow the worst rail of the hi channel's mouth
    python3 "$trials/layer_drop.py" variants/$variant/$net setup/power.txt \
      --area 44.216 70.2 63.342 76.68 --window 40 70 64 80 > variants/$variant/$net.layers.txt
    sed -n '/worst terminal/,$p' variants/$variant/$net.layers.txt
  done
done
echo "probes done $(date +%T)"
