#!/bin/sh
# unit benches of the lane
# usage: run.sh "SIMULATOR" with {top} and {files} in the simulator's command line (the gate simulation's, from tools/)
set -e
if [ -z "$1" ]; then
  echo "run.sh: no simulator command line given" >&2
  exit 2
fi
simulator=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/lane}
bench=$root/tests/unit/lane
mkdir -p "$build/models"

# behavioural clock gate for these benches only
cat > "$build/models/icg.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open_q;
  always @(CLK or ENA or SE) if (!CLK) open_q <= ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
MODEL

rtl="$root/rtl/cre_pkg.sv $root/rtl/cre_sram_256x64.sv $root/rtl/cre_clock_gate.sv
  $root/rtl/cre_mod3.sv $root/rtl/cre_window.sv $root/rtl/cre_table.sv
  $root/rtl/cre_hold_queue.sv $root/rtl/cre_lane.sv
  $root/tb/models/fakeram_256x64.v $build/models/icg.v"

passed=0
failed=0

simulate() {
  log=$1
  top=$2
  files=$3
  command=$(echo "$simulator" | sed "s|{top}|$top|; s|{files}|$(echo $files)|")
  (cd "$build" && sh -c "$command") > "$build/$log" 2>&1 || true
  if tail -n 1 "$build/$log" | grep -qx "BENCH PASS"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $build/$log"
  fi
}

simulate mod3.log tb_mod3 "$root/rtl/cre_mod3.sv $bench/tb_mod3.sv +seed=7"

for test in basic stall migrate migrate_stall; do
  for seed in 1 2; do
    simulate lane_${test}_$seed.log tb_lane "$rtl $bench/tb_lane.sv +test=$test +seed=$seed"
  done
done

# a small hold queue, so that the reservation holds the input
simulate lane_small.log tb_lane_small "$rtl $bench/tb_lane.sv $bench/tb_lane_small.sv +test=migrate_stall +seed=3"

# the same bench built by Verilator
rm -rf "$build/verilator"
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_lane \
    --Mdir "$build/verilator" -o tb_lane $rtl $bench/tb_lane.sv > "$build/verilator.log" 2>&1; then
  for test in stall migrate_stall; do
    "$build/verilator/tb_lane" +test=$test +seed=5 > "$build/verilator_$test.log" 2>&1 || true
    if grep -qx "BENCH PASS" "$build/verilator_$test.log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "failed: $build/verilator_$test.log"
    fi
  done
else
  failed=$((failed + 1))
  echo "failed: $build/verilator.log"
fi

# lint of the lane and its units
if verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module cre_lane $rtl \
    > "$build/lint.log" 2>&1 && ! grep -q "%Warning" "$build/lint.log"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "failed: $build/lint.log"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
