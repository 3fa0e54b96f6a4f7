#!/bin/sh
# unit benches of the lane; build products go to BUILD (default build/lane)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/lane}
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

failed=0
passed=0

check() {
  if tail -n 1 "$1" | grep -qx "BENCH PASS"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $1"
  fi
}

cd "$build"
poppy sim $root/rtl/cre_mod3.sv $root/tests/unit/lane/tb_mod3.sv --top tb_mod3 --seed 1 > mod3.log 2>&1 || true
check mod3.log

for test in basic stall migrate migrate_stall; do
  for seed in 1 2; do
    poppy sim $rtl $root/tests/unit/lane/tb_lane.sv --top tb_lane --seed $seed +test=$test \
      > lane_${test}_$seed.log 2>&1 || true
    check lane_${test}_$seed.log
  done
done

# a small hold queue, so that the reservation holds the input
poppy sim $rtl $root/tests/unit/lane/tb_lane.sv --top tb_lane -G HOLD=16 --seed 3 +test=migrate_stall \
  > lane_small.log 2>&1 || true
check lane_small.log

# the lane and its units build in Verilator too
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module cre_lane $rtl > lint.log 2>&1 || true
if [ -s lint.log ] && grep -q "%Warning\|%Error" lint.log; then
  failed=$((failed + 1))
  echo "failed: lint.log"
else
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
