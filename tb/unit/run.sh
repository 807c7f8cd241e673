#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd) || exit 1
build_dir=${UNIT_BUILD:-$root/build/unit}
mkdir -p "$build_dir" || exit 1

# behavioural model of the kit's clock gate, written here so that no kit file is kept
cat > "$build_dir/ICGx1_ASAP7_75t_L.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

iverilog -g2012 -o "$build_dir/correction_tb.vvp" -s correction_tb \
  "$root/tb/unit/correction_tb.sv" "$root/rtl/correction.sv" "$root/rtl/clock_gate.sv" \
  "$build_dir/ICGx1_ASAP7_75t_L.v" > "$build_dir/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$build_dir/build.log"
  echo "FAIL correction_tb: build failed"
  exit 1
fi

# plusargs such as +latency_limit=N and +seed=N pass through to the bench
timeout 120 vvp -n "$build_dir/correction_tb.vvp" "$@" > "$build_dir/run.log" 2>&1
status=$?
cat "$build_dir/run.log"
if [ $status -ne 0 ]; then
  echo "FAIL correction_tb: simulator exit status $status"
  exit 1
fi
if ! grep -q '^FIGURE correction_latency_cycles [0-9][0-9]*$' "$build_dir/run.log"; then
  echo "FAIL correction_tb: no latency figure"
  exit 1
fi
if ! grep -q '^PASS correction_tb$' "$build_dir/run.log" || grep -q -e '^FAIL' -e '^error' "$build_dir/run.log"; then
  echo "FAIL correction_tb"
  exit 1
fi
