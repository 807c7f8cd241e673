#!/bin/sh
# The flow's KLayout deck on the windows of the final GDS that sign-off's drc draws did not
# reach (make drc-full). Arguments: the final GDS, then the signoff output folders of the
# draws on it. DRC_FULL_DIR (build/drc_full) holds the clips, reports and logs;
# DRC_FULL_JOBS (6) decks run at once, each on one thread.
set -u
script_dir=$(dirname "$0")
out=${DRC_FULL_DIR:-build/drc_full}
jobs=${DRC_FULL_JOBS:-6}
python=${PYTHON_EXE:-python3}
deck=$FLOW_HOME/platforms/asap7/drc/asap7.lydrc
if [ $# -lt 2 ]; then
  echo "drc_full: FAIL, give the GDS and at least one draw folder"
  exit 1
fi
gds=$1
shift
[ -f "$deck" ] || { echo "drc_full: FAIL, no deck $deck"; exit 1; }
command -v klayout > /dev/null || { echo "drc_full: FAIL, klayout not found"; exit 1; }
rm -rf "$out"
# the deck takes a relative report path from the folder of its input, so the folder is made absolute
mkdir -p "$out" && out=$(cd "$out" && pwd) || exit 1
"$python" "$script_dir/drc_windows.py" --gds "$gds" --out "$out" "$@" || exit 1
ls "$out"/*.gds | sed 's/\.gds$//' | \
  xargs -P "$jobs" -I {} sh -c "klayout -b -r '$deck' -rd in_gds={}.gds -rd report_file={}.lyrdb -rd threads=1 > {}.log 2>&1"
"$python" "$script_dir/drc_full.py" --windows "$out" --gds "$gds" "$@"
