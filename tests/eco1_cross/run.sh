#!/bin/sh
# Crossed benches of ECO 1 at gate level: the locked bench on the ECO 1 netlist and the
# patched bench on the base netlist. Each must fail in exactly the runs that the change
# shows in, which shows that the change is real and visible at the ports.
set -u
results=${1:-build/flow/results/asap7/puc/closure}
jobs=${CROSS_JOBS:-8}
for file in "$results/7_eco.odb" "$results/7_eco.gds" "$results/8_eco1.odb" "$results/8_eco1.gds" build/eco1/design.json; do
  [ -s "$file" ] || { echo "FAIL eco1 cross: $file is missing"; exit 1; }
done

signoff run signoff/puc.toml --only bench,gatesim -j "$jobs" --out build/signoff/cross-locked-on-eco1 \
  -D final_odb="$results/8_eco1.odb" -D final_gds="$results/8_eco1.gds" > build/signoff/cross-locked-on-eco1.log 2>&1
signoff run signoff/puc_eco1.toml --only bench,gatesim -j "$jobs" --out build/signoff/cross-eco1-on-base \
  -D final_odb="$results/7_eco.odb" -D final_gds="$results/7_eco.gds" > build/signoff/cross-eco1-on-base.log 2>&1
python3 tests/eco1_cross/judge.py build/signoff/cross-locked-on-eco1/report.json build/signoff/cross-eco1-on-base/report.json \
  tests/cases build/eco1/src/tests/cases
