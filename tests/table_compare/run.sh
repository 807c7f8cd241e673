#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd) || exit 1
here=$root/tests/table_compare
work=$root/build/table_compare
cycles=${TABLE_COMPARE_CYCLES:-120000}
seed=${TABLE_COMPARE_SEED:-1}

self_test=0
test_enable=0
case "${1:-}" in
  "") ;;
  --self-test) self_test=1 ;;
  --test-enable) test_enable=1 ;;
  *) echo "usage: $0 [--self-test | --test-enable]"; exit 2 ;;
esac

export OMP_NUM_THREADS=1

fail() {
  echo "table-compare: FAIL, $*"
  exit 1
}

# tools and history
for tool in git sby yosys yosys-smtbmc z3 iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
yosys -q -m slang -p 'help read_slang' > /dev/null 2>&1 || fail "yosys cannot load the slang frontend"

# older releases, by folder suffix, commit and name
releases="1_0:fb9afa0:1.0 1_1:4b4d73c:1.1"

for entry in $releases; do
  IFS=: read -r suffix commit name <<< "$entry"
  git -C "$root" rev-parse --verify -q "$commit^{commit}" > /dev/null || fail "commit $commit of release $name is not in the history"
  for unit in density correction; do
    git -C "$root" cat-file -e "$commit:rtl/$unit.sv" 2>/dev/null || fail "$commit has no rtl/$unit.sv"
  done
done

[ $self_test -eq 1 ] && work=$work/self_test
rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"

# older units, renamed, one folder per release
for entry in $releases; do
  IFS=: read -r suffix commit name <<< "$entry"
  mkdir -p "$work/rtl_$suffix"
  for unit in density correction; do
    git -C "$root" show "$commit:rtl/$unit.sv" | sed -E "s/^module $unit\b/module ${unit}_old/" > "$work/rtl_$suffix/${unit}_old.sv"
    grep -q "^module ${unit}_old\b" "$work/rtl_$suffix/${unit}_old.sv" || fail "cannot rename module $unit of $commit"
  done
done

# the proofs share the multiplier stages, so they must be the same text in every release
same_text() {
  local suffix=$1 file=$2 first=$3 last=$4
  local old new
  old=$(sed -n "/$first/,/$last/p" "$work/rtl_$suffix/${file}_old.sv")
  new=$(sed -n "/$first/,/$last/p" "$root/rtl/$file.sv")
  [ -n "$old" ] && [ "$old" = "$new" ]
}

for entry in $releases; do
  IFS=: read -r suffix commit name <<< "$entry"
  same_text "$suffix" density '\/\/ multiply in two halves' 'product_q <= product_sum' \
    || fail "the density multiplier stages differ between $commit and rtl/, so the proof may not share them"
  same_text "$suffix" correction '\/\/ stage 3, product' 's3_product_q <=' \
    || fail "the correction product stage differs between $commit and rtl/, so the proof may not share it"
done

# both benches and the proof take the size of the block
phi_columns=$(sed -n 's/^ *parameter int PHI_COLUMNS = \([0-9][0-9]*\).*/\1/p' "$root/rtl/puc.sv")
[ -n "$phi_columns" ] || fail "no PHI_COLUMNS in rtl/puc.sv"
grep -q -- "-G PHI_COLUMNS=$phi_columns " "$here/density.sby" \
  || fail "density.sby does not prove at PHI_COLUMNS = $phi_columns, the value in rtl/puc.sv"

# one folder per compare: both units, the gate model, miter, bench and proof
stage() {
  local folder=$1 unit=$2 new_source=$3 suffix=$4
  mkdir -p "$folder"
  cp "$new_source" "$folder/$unit.sv" || return 1
  cp "$work/rtl_$suffix/${unit}_old.sv" "$root/rtl/clock_gate.sv" "$here/icg_model.sv" "$here/${unit}_miter.sv" "$here/${unit}_formal.v" "$here/$unit.sby" \
    "$here/${unit}_compare_tb.sv" "$folder/"
}

# prints PASS, FAIL, UNKNOWN, ERROR or TIMEOUT
prove() {
  local folder=$1 unit=$2 task=$3
  (cd "$folder" && timeout 900 sby -f "$unit.sby" "$task" > "sby_$task.log" 2>&1)
  local status
  status=$(awk '{print $1}' "$folder/${unit}_$task/status" 2>/dev/null)
  grep -E 'summary: +failed assertion|summary: +counterexample|induction|DONE' "$folder/sby_$task.log" \
    | grep -v -E 'starting process|Solver:' | sed 's/^/    /' | tail -n 8 >&2
  echo "${status:-ERROR}"
}

# prints PASS or FAIL, and the figures to stderr
simulate() {
  local folder=$1 unit=$2 mode=$3 name=$4
  local plusargs="+cycles=$cycles +seed=$seed +old_release=$name"
  [ "$mode" = test_enable ] && plusargs="$plusargs +test_enable_writes"
  local size=""
  [ "$unit" = density ] && size="-P density_compare_tb.PHI_COLUMNS=$phi_columns"
  if ! (cd "$folder" && iverilog -g2012 $size -o "$unit.vvp" -s "${unit}_compare_tb" "${unit}_compare_tb.sv" \
          "${unit}_old.sv" "$unit.sv" clock_gate.sv icg_model.sv > "iverilog.log" 2>&1); then
    grep -v 'sorry: constant selects' "$folder/iverilog.log" >&2
    echo ERROR
    return
  fi
  (cd "$folder" && timeout 900 vvp -n "$unit.vvp" $plusargs > "sim_$mode.log" 2>&1)
  grep -E '^(MISMATCH|UNKNOWN)' "$folder/sim_$mode.log" | head -n 3 | sed 's/^/    /' >&2
  grep -E '^FIGURE' "$folder/sim_$mode.log" | sed 's/^/    /' >&2
  if grep -q "^PASS ${unit}_compare$" "$folder/sim_$mode.log"; then
    echo PASS
  elif grep -q "^FAIL ${unit}_compare$" "$folder/sim_$mode.log"; then
    echo FAIL
  else
    echo ERROR
  fi
}

results=()
failures=0

record() {
  local name=$1 got=$2 wanted=$3 seconds=$4
  local verdict=ok
  [ "$got" = "$wanted" ] || { verdict=WRONG; failures=$((failures + 1)); }
  results+=("$(printf '%-58s %-8s wanted %-5s %4d s  %s' "$name" "$got" "$wanted" "$seconds" "$verdict")")
  echo "  $name: $got ($verdict, $seconds s)"
}

# every check of one unit in rtl/ (or a broken copy) against each older release
run_checks() {
  local label=$1 unit=$2 source=$3 wanted=$4 tasks=$5 modes=$6
  local entry suffix commit name folder start got
  for entry in $releases; do
    IFS=: read -r suffix commit name <<< "$entry"
    folder=$work/${label}_$suffix
    stage "$folder" "$unit" "$source" "$suffix" || fail "cannot stage $label against $name"
    for task in $tasks; do
      echo "$label against $name: proof, $task"
      start=$SECONDS
      got=$(prove "$folder" "$unit" "$task")
      record "$label against $name proof $task" "$got" "$wanted" $((SECONDS - start))
    done
    for mode in $modes; do
      echo "$label against $name: simulation, $mode, $cycles cycles"
      start=$SECONDS
      got=$(simulate "$folder" "$unit" "$mode" "$name")
      record "$label against $name simulation $mode" "$got" "$wanted" $((SECONDS - start))
    done
  done
}

# the function is defined with scan_en low; with it high the scan flops of the netlist take
# their scan inputs, which the RTL does not model, so that compare is run on its own
if [ $test_enable -eq 1 ]; then
  for unit in density correction; do
    run_checks "$unit" "$unit" "$root/rtl/$unit.sv" PASS test_enable_free test_enable
  done
elif [ $self_test -eq 0 ]; then
  for unit in density correction; do
    run_checks "$unit" "$unit" "$root/rtl/$unit.sv" PASS functional functional
  done
else
  # copies of the units in rtl/ with one entry's decode moved onto its neighbour
  mkdir -p "$work/broken"
  sed "s/(product_index_q == 7'(entry))/(product_index_q == 7'(entry == 77 ? 78 : entry))/" \
    "$root/rtl/density.sv" > "$work/broken/density_entry.sv"
  sed "s/(cfg_addr\[4:0\] == 5'(entry))/(cfg_addr[4:0] == 5'(entry == 9 ? 10 : entry))/" \
    "$root/rtl/density.sv" > "$work/broken/reciprocal_entry.sv"
  sed "s/(cfg_addr\[5:0\] == 6'(entry))/(cfg_addr[5:0] == 6'(entry == 21 ? 22 : entry))/" \
    "$root/rtl/correction.sv" > "$work/broken/area_entry.sv"
  # and a copy whose zero test has lost its bit-63 term, so a header with bunch ID 0 and no
  # flags is not sent
  sed "s/assign cout_valid = cout_valid_q \& (cout_data_q\[63\] | (|cout_data_q\[15:0\]));/assign cout_valid = cout_valid_q \& (|cout_data_q[15:0]);/" \
    "$root/rtl/correction.sv" > "$work/broken/zero_test.sv"
  for broken in density_entry:density reciprocal_entry:density area_entry:correction zero_test:correction; do
    name=${broken%%:*}
    unit=${broken##*:}
    cmp -s "$root/rtl/$unit.sv" "$work/broken/$name.sv" && fail "the $name decode was not found in rtl/$unit.sv"
    run_checks "broken_$name" "$unit" "$work/broken/$name.sv" FAIL functional functional
  done
fi

echo
echo "table-compare summary"
printf '%s\n' "${results[@]}"
if [ $failures -ne 0 ]; then
  if [ $self_test -eq 0 ]; then
    echo "table-compare: FAIL, $failures of ${#results[@]} checks found a difference or did not finish (logs in $work)"
  else
    echo "table-compare self-test: FAIL, $failures of ${#results[@]} checks missed a broken copy (logs in $work)"
  fi
  exit 1
fi
if [ $self_test -eq 0 ]; then
  echo "table-compare: PASS, ${#results[@]} checks"
else
  echo "table-compare self-test: PASS, every check caught every broken copy"
fi
