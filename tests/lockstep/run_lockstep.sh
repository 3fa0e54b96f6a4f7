#!/bin/sh
# release 1.1's and release 2.1's rtl side by side in the top-level bench, on the same pins, in Verilator
# usage: run_lockstep.sh [RUN ...], a run being test=NAME or test=NAME,seed=N; PERIOD_NS defaults to 1.111
set -u
here=$(cd "$(dirname "$0")" && pwd)
src=$here/src
build=${BUILD:-$here/build}
period=${PERIOD_NS:-1.111}
runs=${*:-"test=workload test=random test=random,seed=2 test=directed test=start_zero test=stripe_end test=eight_streams test=migration_end test=resets test=ring_resets test=ring test=copy_rate"}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
cd "$src"

python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > "$build/files.f"
ls rtl11/*.sv >> "$build/files.f"
printf '%s\n' tb/models/fakeram_256x64.v "$cells" tb/cre_tb.sv >> "$build/files.f"

if ! verilator --binary --timing -j ${JOBS:-3} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Itb --top-module cre_tb -Mdir "$build/verilator" -f "$build/files.f" \
    > "$build/verilator.log" 2>&1; then
  echo "FAIL build, see $build/verilator.log"
  exit 1
fi

status=0
for run in $runs; do
  log=$build/$(echo "$run" | tr '=,' '__').${period}ns.log
  "$build/verilator/Vcre_tb" $(echo "+$run" | sed 's/,/ +/g') "+period_ns=$period" > "$log" 2>&1
  bench=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  same=$(grep -E '^LOCKSTEP (SAME|DIFFERENT)$' "$log" | tail -n 1)
  printf '%-20s %-11s %s\n' "$run" "${bench:-no verdict}" "${same:-no lockstep verdict}"
  grep '^LOCKSTEP [0-9a-z]' "$log" | sed 's/^/    /'
  [ "$bench" = "BENCH PASS" ] && [ "$same" = "LOCKSTEP SAME" ] || status=1
done
exit $status
