#!/bin/sh
set -u

script_dir=$(dirname "$0")
work=${MODEL_CHECK_DIR:-build/model_check}
views=${VIEWS_DIR:-build/views}
bad=$work/bad_view

for file in "$work/flat_slow.txt" "$work/flat_slow.sdc" "$views/check/input_slews_slow.txt"; do
  if [ ! -f "$file" ]; then
    echo "bad_view: FAIL, no $file (make views and make model-check write it)"
    exit 1
  fi
done
rm -rf "$bad"
mkdir -p "$bad/check" || exit 1
cp "$views/check/input_slews_slow.txt" "$bad/check/"
cp "$work/flat_slow.txt" "$work/flat_slow.sdc" "$bad/"

VIEWS_DIR=$bad VIEW_WRITE=liberty VIEW_CORNER=slow \
  openroad -no_init -threads "${MODEL_CHECK_THREADS:-4}" -exit "$script_dir/bad_view.tcl" > "$bad/write.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$bad/puc_slow.lib" ]; then
  tail -5 "$bad/write.log"
  echo "bad_view: FAIL, the bad view was not written"
  exit 1
fi

MODEL_CHECK_DIR=$bad MODEL_CHECK_LIBERTY=$bad/puc_slow.lib MODEL_CHECK_LIBERTY_MIN=$bad/puc_slow_min.lib \
  MODEL_CHECK_CORNER=slow sta -no_init -no_splash -threads "${MODEL_CHECK_THREADS:-4}" -exit "$script_dir/model.tcl" \
  > "$bad/check.log" 2>&1
grep -v "^Warning\|^$" "$bad/check.log"

# the check has to fail on its figures, not for want of a file
if grep -q "^model_check slow: FAIL, [0-9]* of [0-9]* figures over" "$bad/check.log"; then
  echo "bad_view: the check fails on the view with the port driving cells counted in"
  exit 0
fi
echo "bad_view: FAIL, the check passed the view with the port driving cells counted in"
exit 1
