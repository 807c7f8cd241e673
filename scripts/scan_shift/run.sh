#!/bin/sh
set -u

script_dir=$(dirname "$0")
build_dir=${SCAN_SHIFT_BUILD:-build/scan_shift}
simulator=${SCAN_SHIFT_SIMULATOR:-icarus}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
results=build/flow/results/asap7/puc/${FLOW_VARIANT:-closure}
mkdir -p "$build_dir" || exit 1
rm -f "$build_dir"/chain_length.hex "$build_dir"/chain_inverted.hex "$build_dir"/cells.v "$build_dir"/run.log \
  "$build_dir"/scan_shift.vvp

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

# the final netlist when the flow has one, else the placed database
if [ $# -gt 0 ]; then
  input=$1
elif [ -f "$results/6_final.v" ]; then
  input=$results/6_final.v
elif [ -f "$results/6_final.odb" ]; then
  input=$results/6_final.odb
else
  input=$results/3_place.odb
fi
[ -f "$input" ] || fail "no input $input"
echo "scan shift: input $input"

case $input in
  *.odb)
    netlist=$build_dir/puc.v
    rm -f "$netlist"
    SCAN_SHIFT_ODB=$input SCAN_SHIFT_NETLIST=$netlist \
      openroad -no_init -no_splash -exit "$script_dir/write_netlist.tcl" > "$build_dir/netlist.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$netlist" ]; then
      cat "$build_dir/netlist.log"
      fail "openroad could not write the netlist"
    fi
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "$input is neither an .odb database nor a .v netlist"
    ;;
esac

# cell models from the Liberty functions of the threshold voltages in use
cells=$(python3 "$script_dir/trace_chains.py" "$netlist" --cells) || fail "cannot read $netlist"
libs=""
for vt in L:LVT SL:SLVT R:RVT; do
  suffix=${vt%%:*}
  if echo "$cells" | grep -q "_ASAP7_75t_$suffix\$"; then
    for group in AO INVBUF OA SEQ SIMPLE; do
      for lib in "$lib_dir"/asap7sc7p5t_${group}_${vt#*:}_TT_nldm_*.lib*; do
        [ -f "$lib" ] || fail "no Liberty file for $group ${vt#*:} in $lib_dir"
        libs="$libs $lib"
      done
    done
  fi
done
library_cells=$(echo "$cells" | grep '_ASAP7_75t_' | grep -v '^ICG' | tr '\n' ' ')
yosys -q -l "$build_dir/cells.log" \
  -p "read_liberty -ignore_miss_func $libs; select $library_cells; write_verilog -selected -noattr $build_dir/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not write the cell models, see $build_dir/cells.log"

# the Liberty clock gates have no function that yosys reads, so a latch is written here for
# each one that the netlist uses
: > "$build_dir/icg.v"
for gate in $(echo "$cells" | grep '^ICG'); do
  cat >> "$build_dir/icg.v" <<MODEL
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done

models="$build_dir/cells.v $build_dir/icg.v sim/fakeregfile_128x64.sv sim/fakeram_256x64.sv"

# chains from the netlist
python3 "$script_dir/trace_chains.py" "$netlist" --models $models \
  --lengths "$build_dir/chain_length.hex" --inversions "$build_dir/chain_inverted.hex" \
  > "$build_dir/chains.log" 2>&1
trace_status=$?
cat "$build_dir/chains.log"
[ -s "$build_dir/chain_length.hex" ] || fail "no chain table written"

start=$(date +%s)
case $simulator in
  verilator)
    rm -rf "$build_dir/obj"
    verilator --binary --timing -j 4 --top-module scan_shift_tb -Mdir "$build_dir/obj" -o scan_shift \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -CFLAGS -O1 \
      "$script_dir/scan_shift_tb.sv" "$netlist" $models > "$build_dir/build.log" 2>&1
    status=$?
    binary="$build_dir/obj/scan_shift"
    ;;
  icarus)
    iverilog -g2012 -o "$build_dir/scan_shift.vvp" -s scan_shift_tb \
      "$script_dir/scan_shift_tb.sv" "$netlist" $models > "$build_dir/build.log" 2>&1
    status=$?
    binary="vvp -n $build_dir/scan_shift.vvp"
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac
if [ $status -ne 0 ]; then
  tail -40 "$build_dir/build.log"
  fail "$simulator build failed"
fi
echo "scan shift: $simulator build $(( $(date +%s) - start )) s"

start=$(date +%s)
timeout 600 $binary +lengths="$build_dir/chain_length.hex" +inversions="$build_dir/chain_inverted.hex" \
  > "$build_dir/run.log" 2>&1
status=$?
cat "$build_dir/run.log"
echo "scan shift: simulation $(( $(date +%s) - start )) s"

if [ $status -ne 0 ] || [ $trace_status -ne 0 ] || ! grep -q '^PASS scan shift' "$build_dir/run.log" ||
  grep -q '^FAIL' "$build_dir/run.log"; then
  echo "FAIL scan shift"
  exit 1
fi
echo "PASS scan shift"
