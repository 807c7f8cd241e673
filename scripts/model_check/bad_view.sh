#!/bin/sh
# The model check on a bad view, which it has to fail on its figures:
#   bad_view.sh driver    the slow view written with the port driving cells counted in
#   bad_view.sh corners   the fast view written with both corners' libraries loaded
set -u

script_dir=$(dirname "$0")
kind=${1:-driver}
case $kind in
  driver) corner=slow; what="the slow view with the port driving cells counted in" ;;
  corners) corner=fast; what="the fast view written with both corners loaded" ;;
  *) echo "bad_view: FAIL, no bad view of kind $kind"; exit 1 ;;
esac
work=${MODEL_CHECK_DIR:-build/model_check}
views=${VIEWS_DIR:-build/views}
bad=$work/bad_view_$kind

for file in "$work/flat_$corner.txt" "$work/flat_$corner.sdc" "$views/check/input_slews_$corner.txt"; do
  if [ ! -f "$file" ]; then
    echo "bad_view: FAIL, no $file (make views and make model-check write it)"
    exit 1
  fi
done
rm -rf "$bad"
mkdir -p "$bad/check" || exit 1
cp "$views/check/input_slews_$corner.txt" "$bad/check/"
cp "$work/flat_$corner.txt" "$work/flat_$corner.sdc" "$bad/"

BAD_VIEW_KIND=$kind VIEWS_DIR=$bad VIEW_WRITE=liberty VIEW_CORNER=$corner \
  openroad -no_init -threads "${MODEL_CHECK_THREADS:-4}" -exit "$script_dir/bad_view.tcl" > "$bad/write.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$bad/puc_$corner.lib" ]; then
  tail -5 "$bad/write.log"
  echo "bad_view: FAIL, the bad view was not written"
  exit 1
fi

MODEL_CHECK_DIR=$bad MODEL_CHECK_LIBERTY=$bad/puc_$corner.lib MODEL_CHECK_LIBERTY_MIN=$bad/puc_${corner}_min.lib \
  MODEL_CHECK_CORNER=$corner sta -no_init -no_splash -threads "${MODEL_CHECK_THREADS:-4}" -exit "$script_dir/model.tcl" \
  > "$bad/check.log" 2>&1
grep -v "^Warning\|^$" "$bad/check.log"

# the check has to fail on its figures, not for want of a file
if grep -q "^model_check $corner: FAIL, [0-9]* of [0-9]* figures over" "$bad/check.log"; then
  echo "bad_view: the check fails on $what"
  exit 0
fi
echo "bad_view: FAIL, the check passed $what"
exit 1
