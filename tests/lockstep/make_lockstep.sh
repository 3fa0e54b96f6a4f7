#!/bin/sh
# lay out the lockstep bench: release 2.1's copy, with release 1.1's rtl beside it under renamed modules
# usage: make_lockstep.sh COPY_1_1 COPY_2_1 DIR, then DIR/run_lockstep.sh [RUN ...]
set -eu
old=$1
new=$2
dir=$3
here=$(cd "$(dirname "$0")" && pwd)
mods="cre cre_buffer cre_clock_gate cre_copier cre_hold_queue cre_lane cre_mod3 cre_pacer cre_reset_sync cre_ring cre_sram_256x64 cre_sync cre_table cre_window"

rm -rf "$dir/src"
mkdir -p "$dir/src/rtl11"
cp -r "$new/rtl" "$new/tb" "$new/tests" "$new/design.json" "$dir/src/"
for f in "$old"/rtl/*.sv; do
  name=$(basename "$f")
  [ "$name" = cre_pkg.sv ] && continue
  cp "$f" "$dir/src/rtl11/$name"
  for m in $mods; do
    sed -i -E "s/(^|[^A-Za-z0-9_:.])${m}([^A-Za-z0-9_]|$)/\1r11_${m}\2/g" "$dir/src/rtl11/$name"
  done
done
cp "$here/lockstep.sv" "$dir/src/tb/lockstep.sv"
sed -i 's|^  cre dut (.\*);|  cre dut (.*);\n\n  `include "tb/lockstep.sv"|' "$dir/src/tb/cre_tb.sv"
grep -q 'tb/lockstep.sv' "$dir/src/tb/cre_tb.sv"
cp "$here/run_lockstep.sh" "$dir/run_lockstep.sh"
