#!/bin/bash
# The ECO stage's hold branch on a copy of the routed database (make eco-hold-test).
#
# The flow's own runs leave no hold miss for the ECO stage, so its hold branch is driven
# here with hold uncertainty raised from 8 to 24 ps in copies of both mode constraints:
# every endpoint with less than 16 ps of hold slack then misses. flow/eco.tcl runs
# unchanged on a copy of the routed database and its SPEF, in a scratch folder whose
# constraints/ holds the raised copies.
#
# Passes when
#  - the check (check.tcl) fails on the routed database as read with the raised
#    constraints, so the input has hold misses and the check can fail;
#  - the ECO record lists hold misses, and for each a delay cell or the setup slack that
#    kept it out, over the rounds of flow/eco_rounds.sh;
#  - the detailed router reports no violation after the ECO's route;
#  - the check passes on the ECO database with its new SPEF: no setup miss, and no hold
#    miss other than those that the record leaves for want of setup slack, in func or
#    shift at either corner under the raised constraints, and every delay cell that the
#    record lists placed and routed. The misses left are printed.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=${1:-$root/build/flow/results/asap7/puc/closure}
work=$root/build/tests/eco_hold
raise=24

for file in 6_final.odb 6_final.spef; do
  if [ ! -s "$results/$file" ]; then
    echo "eco-hold-test: FAIL, $results/$file is missing"
    exit 1
  fi
done
for tool in openroad; do
  command -v $tool > /dev/null || { echo "eco-hold-test: FAIL, $tool not found"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work/results" "$work/constraints"
cp "$results/6_final.odb" "$results/6_final.spef" "$work/results/"
# the flow's constraints, those of the 1.2 GHz grade, which the ECO stage reads by the same
# relative names in the scratch folder
func_sdc=${PUC_FLOW_SDC:-constraints/func_1200.sdc}
shift_sdc=${PUC_FLOW_SHIFT_SDC:-constraints/shift_1200.sdc}
for sdc in "$func_sdc" "$shift_sdc"; do
  if ! grep -q '^set_clock_uncertainty -hold 8 \[all_clocks\]$' "$root/$sdc"; then
    echo "eco-hold-test: FAIL, $sdc has no hold uncertainty of 8 to raise"
    exit 1
  fi
  sed "s/^set_clock_uncertainty -hold 8 \[all_clocks\]$/set_clock_uncertainty -hold $raise [all_clocks]/" \
    "$root/$sdc" > "$work/$sdc"
done
export PUC_FLOW_SDC=$func_sdc PUC_FLOW_SHIFT_SDC=$shift_sdc

check() {  # database spef expected-cells log
  CHECK_ODB=$1 CHECK_SPEF=$2 CHECK_HOLD_CELLS=$3 CHECK_FUNC_SDC=$work/$func_sdc CHECK_SHIFT_SDC=$work/$shift_sdc \
    FLOW_HOME=$FLOW_HOME FLOW_DIR=$root/flow \
    openroad -no_init -threads 4 -exit "$root/tests/eco_hold/check.tcl" > "$4" 2>&1
}

# the input must fail the check
check "$work/results/6_final.odb" "$work/results/6_final.spef" any "$work/check_before.log"
status=$?
grep '^check:.*worst\|^check: FAIL' "$work/check_before.log"
if [ $status -ne 1 ] || ! grep -q '^check: FAIL' "$work/check_before.log"; then
  echo "eco-hold-test: FAIL, the raised constraints give the routed database no miss (or the check did not run)"
  exit 1
fi

(cd "$work" && FLOW_HOME=$FLOW_HOME FLOW_DIR=$root/flow "$root/flow/eco_rounds.sh" "$work/results" "$work" \
  > "$work/eco.out" 2>&1)
status=$?
cat "$work/eco.out"
record=$work/results/7_eco_changes.txt
if [ $status -ne 0 ] || [ ! -s "$work/results/7_eco.odb" ] || [ ! -s "$work/results/7_eco.spef" ] || [ ! -s "$record" ]; then
  echo "eco-hold-test: FAIL, the ECO stage stopped (exit $status, log $work/eco.out)"
  exit 1
fi
# every hold miss of every round gets a delay cell or a line on the cells tried; a pin that
# one round gives up can be mended by a later one
awk '$1 == "hold" {print $NF}' "$record" | sort -u > "$work/missed.txt"
sed -n -E 's/^(BUFx2_ASAP7_75t_L|HB[1-4]xp67_ASAP7_75t_L) ahead of ([^ ]*) .*/\2/p' "$record" | sort -u > "$work/mended.txt"
sed -n 's/^no delay cell ahead of \([^ ]*\) .*/\1/p' "$record" | sort -u | comm -23 - "$work/mended.txt" > "$work/left.txt"
misses=$(grep -c . "$work/missed.txt")
cells=$(grep -c -E '^(BUFx2_ASAP7_75t_L|HB[1-4]xp67_ASAP7_75t_L) ahead of ' "$record")
skipped=$(grep -c . "$work/left.txt")
rounds=$(grep -c '^eco round ' "$record")
unaccounted=$(cat "$work/mended.txt" "$work/left.txt" | sort -u | comm -23 "$work/missed.txt" - | wc -l)
echo "eco-hold-test: $rounds rounds; record lists $misses hold endpoints, $cells delay cells and $skipped left for want of setup slack"
grep '^eco round \|^left \|^after the ECO\|nets routed again' "$record" | head -40
if [ "$misses" -eq 0 ] || [ "$cells" -eq 0 ] || [ "$unaccounted" -ne 0 ]; then
  echo "eco-hold-test: FAIL, the record does not account for each hold miss ($unaccounted without a line)"
  exit 1
fi
if [ ! -e "$work/results/7_eco_drc.rpt" ] || [ -s "$work/results/7_eco_drc.rpt" ]; then
  echo "eco-hold-test: FAIL, the router's report is missing or lists violations"
  exit 1
fi

# the pins that the record leaves with their miss, for want of setup slack
CHECK_LEFT=$work/left.txt check "$work/results/7_eco.odb" "$work/results/7_eco.spef" "$cells" "$work/check_after.log"
status=$?
grep '^check:' "$work/check_after.log" | grep -v 'eco_hold cells'
if [ $status -ne 0 ] || ! grep -q '^check: PASS' "$work/check_after.log"; then
  echo "eco-hold-test: FAIL"
  exit 1
fi
echo "eco-hold-test: PASS"
