set flow_dir [file dirname [file normalize [info script]]]

set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# kit
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::env(KIT_LIBS_SS) { read_liberty -corner slow $lib }
  foreach lib $::env(KIT_LIBS_FF) { read_liberty -corner fast $lib }
  foreach lib $::env(KIT_MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

proc read_kit_lefs {} {
  read_lef $::env(KIT_TECH_LEF)
  foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
  foreach lef $::env(KIT_MACRO_LEFS) { read_lef $lef }
}

# constraints and wires
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set signal_layers M2-M7
set clock_layers M4-M7
set scan_chains 16
set setup_margin 0
set hold_margin 4

# both modes are timed together: the shift mode's scenes give the scan ports their hold repair,
# which the functional constraints leave out
proc read_constraints {{tree_built 0}} {
  set ::scan_en_free 1
  set ::clock_tree_built $tree_built
  read_sdc -mode func $::env(SDC)

  # scan_en stays free in the functional mode: held constant, its tree would get no slew repair
  set_mode func
  unset_case_analysis [get_ports scan_en]
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {"shift_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
    define_scene shift_slow -mode shift -liberty [concat $::env(KIT_LIBS_SS) $::env(KIT_MACRO_LIBS)]
    define_scene shift_fast -mode shift -liberty [concat $::env(KIT_LIBS_FF) $::env(KIT_MACRO_LIBS)]
  }
  source $::platform_dir/setRC.tcl
  set_extraction_rules_file $::platform_dir/rcx_patterns.rules
  set_dont_use $::dont_use_cells
}

proc set_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc open_stage {name {tree_built 1}} {
  read_libraries
  read_db $::layout_dir/$name.odb
  read_constraints $tree_built
  set_layers
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc report_stage {name} {
  set report $::layout_dir/reports/$name.txt
  file mkdir [file dirname $report]
  set out [open $report w]
  foreach scene {slow fast shift_slow shift_fast} {
    puts $out "$scene setup_wns [format %.1f [worst_slack -max -scene $scene]]"
    puts $out "$scene setup_tns [format %.1f [total_negative_slack -max -scene $scene]]"
    puts $out "$scene hold_wns [format %.1f [worst_slack -min -scene $scene]]"
    puts $out "$scene hold_tns [format %.1f [total_negative_slack -min -scene $scene]]"
  }
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $out "cells $cells"
  puts $out "slvt_share [format %.3f [expr {double($slvt) / $cells}]]"
  puts $out "cell_area [format %.1f $area]"
  close $out
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# port delays referred to clock arrivals on the wires, for later releases
if {[info exists ::env(PORT_REFERENCE_ON_WIRES)] && $::env(PORT_REFERENCE_ON_WIRES)} {
  source $flow_dir/port_reference.tcl
}
