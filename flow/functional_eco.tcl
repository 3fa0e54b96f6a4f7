source [file join [file dirname [info script]] setup.tcl]

# released layout; every cell of it stays where it is
read_libraries
read_db $::env(ECO_START)
read_constraints 1
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
file mkdir $layout_dir/reports

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

set before [cell_state]
set fill_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill_before
  }
}
remove_fillers
global_route -start_incremental

# patch: new cones from the changed RTL's netlist, joined by register, macro and port names
set touched {}
set new_cells {}
set old_endpoint_nets {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  odb::dbInst_create $::block $master $name
  lappend ::new_cells $name
}

proc source_net {kind args} {
  switch $kind {
    net {
      return [$::block findNet [lindex $args 0]]
    }
    pin {
      lassign $args inst_name pin
      set iterm [[find_inst $inst_name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${::prefix}[$iterm getInst]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$::block findBTerm [lindex $args 0]] getNet]
    }
    const {
      set value [lindex $args 0]
      set name "${::prefix}tie$value"
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        eco_cell $name $master
        set net [odb::dbNet_create $::block $name]
        [[$::block findInst $name] findITerm [expr {$value ? "H" : "L"}]] connect $net
      }
      return $net
    }
  }
  error "eco: unknown source $kind"
}

proc eco_pin {inst_name pin kind args} {
  set net [source_net $kind {*}$args]
  [[$::block findInst $inst_name] findITerm $pin] connect $net
  touch $net
}

proc eco_endpoint {inst_name pin kind args} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    touch $old
    lappend ::old_endpoint_nets [$old getName]
  }
  set net [source_net $kind {*}$args]
  $iterm connect $net
  touch $net
}

source $::env(ECO_PATCH)
puts "eco: [llength $eco_changed] endpoints moved onto [llength $new_cells] new cells"

# dead gates: from the endpoints' old nets back, every gate that now drives nothing
set removed {}
set queue $old_endpoint_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        touch $input
        lappend queue [$input getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched $net_name
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] dead cells removed"

# spare cells (flow/spares.tcl), whose tie nets the router then takes
source $flow_dir/spares.tcl
set spare_cells [spare_clusters]
set cluster $spare_cluster_count
for {set index 0} {$index < $cluster} {incr index} {
  touch [$block findNet spare_${index}_low]
}
puts "eco: [llength $spare_cells] spare cells in $cluster clusters"

# new cells start at the centre of what they connect to; the detailed placer then puts them and the
# spares on free sites with every other cell locked
proc neighbours_center {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lassign [$peer getLocation] px py
        incr x $px
        incr y $py
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set unplaced [lmap name $new_cells {$block findInst $name}]
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set center [neighbours_center $inst]
    if {$center eq {}} {
      lappend left $inst
    } else {
      $inst setLocation {*}$center
      $inst setPlacementStatus PLACED
    }
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells connect to nothing placed"
}

proc place_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: after placement, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# repair on the new cells only, the released cells keeping their size; the repair's hold padding of
# endpoints that already meet hold would add buffers all over the block, so timing repair runs only on a miss
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set repair_before [cell_state]
global_route -start_incremental
repair_design
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  repair_timing -setup -hold -setup_margin 0 -hold_margin 0
}
place_new
global_route -end_incremental
foreach inst $held {
  $inst setDoNotTouch 0
}
dict for {name state} [cell_state] {
  if {![dict exists $repair_before $name] || [dict get $repair_before $name] ne $state} {
    foreach iterm [[$block findInst $name] getITerms] {
      touch [$iterm getNet]
    }
  }
}
estimate_parasitics -global_routing
puts "eco: after repair, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# the router, for every net whose pins changed
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
detailed_route -output_drc $layout_dir/reports/functional_eco_drc.rpt -verbose 1

filler_placement {DECAP* FILLER*}
global_connect
check_placement

# what changed against the released layout
set after [cell_state]
set report [open $layout_dir/reports/functional_eco_changes.txt w]
set added 0
set resized {}
set moved {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    puts $report "added $name [lindex $state 0]"
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    lappend resized $name
    puts $report "resized $name [lindex [dict get $before $name] 0] [lindex $state 0]"
  } elseif {[dict get $before $name] ne $state} {
    lappend moved $name
    puts $report "moved $name"
  }
}
foreach name $removed {
  puts $report "removed $name"
}
puts $report "cells_added $added"
puts $report "cells_removed [llength $removed]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "spare_cells [llength $spare_cells]"
puts $report "nets_rerouted [dict size $touched]"
close $report

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage $::env(ECO_STAGE)

set out [open $layout_dir/reports/$::env(ECO_STAGE)_clocks.txt w]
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
save_stage $::env(ECO_STAGE)
