#!/bin/sh
# unit benches of the copier side, in the simulator and in Verilator
# usage: run.sh "SIMULATOR" with {top} and {files} in the simulator's command line (the gate simulation's, from tools/)
set -e
if [ -z "${1:-}" ]; then
  echo "run.sh: no simulator command line given" >&2
  exit 2
fi
simulator=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/copier/unit}
mkdir -p "$build"
cd "$build"

rtl=$root/rtl
here=$root/tests/unit/copier
status=0

printf '%s\n' "$root/tb/models/fakeram_256x64.v" "$here/fakeram_tb.sv" > fakeram.f
printf '%s\n' "$rtl/cre_sync.sv" "$rtl/cre_reset_sync.sv" "$rtl/cre_ring.sv" "$here/ring_tb.sv" > ring.f
printf '%s\n' "$rtl/cre_pkg.sv" "$root/tb/models/fakeram_256x64.v" "$rtl/cre_sram_256x64.sv" \
  "$rtl/cre_reset_sync.sv" "$rtl/cre_pacer.sv" "$rtl/cre_buffer.sv" "$rtl/cre_copier.sv" \
  "$here/copier_tb.sv" > copier.f
python3 -c "import json, sys; print('\\n'.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$root" > top.f
printf '%s\n' "$root/tb/models/fakeram_256x64.v" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$here/top_tb.sv" >> top.f

check() {
  name=$1
  shift
  if "$@" > "$name.log" 2>&1 && grep -q "^BENCH PASS" "$name.log" && ! grep -q "BENCH FAIL" "$name.log"; then
    echo "pass $name"
  else
    echo "FAIL $name (see $build/$name.log)"
    status=1
  fi
}

simulate() {
  top=$1
  list=$2
  shift 2
  command=$(echo "$simulator" | sed "s|{top}|$top|; s|{files}|$(tr '\n' ' ' < "$list")|")
  sh -c "$command $*"
}

check fakeram simulate fakeram_tb fakeram.f
check ring simulate ring_tb ring.f
for test in end streams zero pace toggle probes; do
  for seed in 1 2; do
    check "copier_${test}_$seed" simulate copier_tb copier.f +test=$test +seed=$seed
  done
done

# the same benches built as the sign-off runner builds them
check top simulate top_tb top.f

for bench in fakeram ring copier top; do
  rm -rf "verilated_$bench"
  if verilator --binary --timing -Wno-fatal -j 2 --top-module ${bench}_tb -f $bench.f \
       --Mdir "verilated_$bench" -o sim > "verilate_$bench.log" 2>&1; then
    echo "pass verilate $bench"
  else
    echo "FAIL verilate $bench (see $build/verilate_$bench.log)"
    status=1
  fi
done
# unknown read data has no two-state form, so the model's bench runs only in the simulator above
check verilator_ring ./verilated_ring/sim
for test in end toggle probes; do
  check "verilator_copier_$test" ./verilated_copier/sim +test=$test
done
check verilator_top ./verilated_top/sim

exit $status
