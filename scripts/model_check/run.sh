#!/bin/sh
set -u

script_dir=$(dirname "$0")
work=${MODEL_CHECK_DIR:-build/model_check}
threads=${MODEL_CHECK_THREADS:-4}
mkdir -p "$work" || exit 1

# flat timing of both corners, two sessions at once
for corner in slow fast; do
  rm -f "$work/flat_$corner.txt" "$work/flat_$corner.sdc"
  MODEL_CHECK_CORNER=$corner openroad -no_init -threads "$threads" -exit "$script_dir/flat.tcl" \
    > "$work/flat_$corner.log" 2>&1 &
done
wait

# the model in its context, against the flat figures
status=0
for corner in slow fast; do
  grep -h "^model_check\|^Error" "$work/flat_$corner.log"
  MODEL_CHECK_CORNER=$corner sta -no_init -no_splash -threads "$threads" -exit "$script_dir/model.tcl" \
    > "$work/model_$corner.log" 2>&1
  corner_status=$?
  grep -v "^Warning\|^$" "$work/model_$corner.log"
  if [ $corner_status -ne 0 ] || ! grep -q "^model_check $corner: PASS" "$work/model_$corner.log"; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "model_check: FAIL"
  exit 1
fi
echo "model_check: PASS"
