#!/bin/sh
# The flow's KLayout deck on the windows of the final GDS that sign-off's drc draws did not
# reach (make drc-full). Arguments: [--self-test] the final GDS, then the signoff output
# folders of the draws on it. DRC_FULL_DIR (build/drc_full, or build/drc_full_self_test)
# holds the clips, reports and logs; DRC_FULL_JOBS (8) decks run at once on the cores
# DRC_FULL_CPUS (0-7).
set -u
script_dir=$(dirname "$0")
mode=check
if [ "${1:-}" = --self-test ]; then
  mode=self-test
  shift
fi
if [ "$mode" = self-test ]; then
  out=${DRC_FULL_DIR:-build/drc_full_self_test}
else
  out=${DRC_FULL_DIR:-build/drc_full}
fi
jobs=${DRC_FULL_JOBS:-8}
cpus=${DRC_FULL_CPUS:-0-7}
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
command -v taskset > /dev/null || { echo "drc_full: FAIL, taskset not found"; exit 1; }
rm -rf "$out"
# the deck takes a relative report path from the folder of its input, so the folder is made absolute
mkdir -p "$out" && out=$(cd "$out" && pwd) || exit 1

# clips
if [ "$mode" = self-test ]; then
  "$python" "$script_dir/drc_windows.py" --gds "$gds" --out "$out" --plant "${DRC_SELF_TEST_WINDOW:-auto}" "$@" || exit 1
else
  "$python" "$script_dir/drc_windows.py" --gds "$gds" --out "$out" "$@" || exit 1
fi

# deck on every clip
# the deck sets threads(8) itself, but its deep mode runs on about one core; taskset
# holds all the decks together to the given cores
start=$(date +%s)
ls "$out"/*.gds | sed 's/\.gds$//' | \
  taskset -c "$cpus" xargs -P "$jobs" -I {} sh -c "klayout -b -r '$deck' -rd in_gds={}.gds -rd report_file={}.lyrdb > {}.log 2>&1"
echo "drc_full: deck runs on $(ls "$out"/*.gds | wc -l) clips took $(($(date +%s) - start)) s, $jobs at a time on cores $cpus"

# judge
if [ "$mode" = self-test ]; then
  "$python" "$script_dir/drc_full.py" --self-test --windows "$out" --gds "$gds" "$@"
else
  "$python" "$script_dir/drc_full.py" --windows "$out" --gds "$gds" "$@"
fi
