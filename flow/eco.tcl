source [file join [file dirname [info script]] setup.tcl]

open_stage 4_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# repair on extracted wires: cells that the repair adds, resizes or moves lose their wires,
# and the router reroutes those nets alone
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

puts "eco: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps on extracted wires"
report_check_types -max_slew -max_capacitance -violators
set before [cell_state]
set nets_before {}
foreach inst [$block getInsts] {
  dict set nets_before [$inst getName] [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}}]
}
global_route -start_incremental
# a tenth of margin on slew: the table's row-write nets cross the die between the north and south
# copies, and a hold buffer on one of them was left here at 321.7 ps against 320 ps and read 327 ps
# in sign-off's extraction (release 3.1's trial layout)
repair_design -slew_margin 10
repair_timing -setup -hold -setup_margin 0 -hold_margin 0

# steps that a later release adds on the repaired layout, before the touched nets are rerouted
if {[info exists ::env(REPAIR_STEPS)]} {
  foreach step $::env(REPAIR_STEPS) {
    source $flow_dir/$step
  }
}
detailed_placement
set after [cell_state]
set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    foreach net_name [dict get $nets_before $name] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net_name $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# the router again, for what the repair touched and what the last route left
detailed_route -output_drc $layout_dir/reports/eco_drc.rpt -verbose 1

filler_placement {DECAP* FILLER*}
global_connect
check_placement

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage 5_eco

# clock latency at the registers and macros, for the layout check
set out [open $layout_dir/reports/5_eco_clocks.txt w]
foreach corner {slow fast} {
  with_output_to_variable latency [list report_clock_latency -corner $corner -digits 1]
  puts $out "corner $corner"
  puts $out $latency
}
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts $out [format "register clock pin slew %.1f" $worst_slew]
close $out
save_stage 5_eco
