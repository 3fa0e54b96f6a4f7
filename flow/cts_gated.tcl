source [file join [file dirname [info script]] setup.tcl]

open_stage 2_place 0

# the tree's cells and wire model; a release with a tree of its own names them in TREE_SETTINGS
set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
# the gate's RVT cell, which the RTL names so that every simulation has its model, puts the
# macro pin about 20 ps after the registers' leaves; its LVT twin takes back 12 ps at SS
set macro_gate_cell ICGx8DC_ASAP7_75t_L
if {[info exists ::env(TREE_SETTINGS)] && $::env(TREE_SETTINGS) ne ""} {
  source $::env(TREE_SETTINGS)
}
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# each macro has a clock gate of its own; the gates' clock pins leave the tree builder, which
# would give them a tree of their own clocked ahead of the registers. Afterwards each gate
# takes its clock beside the nearest register leaf, driven from the same net, and moves beside
# its macro's clock pin, so that the pin arrives as it did behind a leaf-level buffer
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gated_net [[$inst findITerm clk] getNet]
  set gate [driver_of $gated_net]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$gated_net getITerms]] != 2} {
    error "cts: [$inst getName] is not clocked by a gate of its own"
  }
  set clock_pin [$gate findITerm CLK]
  dict set macro_gates $inst [list $gate [$clock_pin getNet]]
  $clock_pin disconnect
}

# leaves are kept small: the routed leaf wires, which run below M5, reach twice the slew that
# the tree builder expects from its M5 estimate
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -sink_clustering_max_diameter 20 -max_sink_slew 40

# clock net above a leaf: up through the tree's buffers to the net that the tree was built on
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {![dict exists $leaves $driver] && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set leaves $driver [tree_root $net]
  }
}

set gate_master [[ord::get_db] findMaster $macro_gate_cell]

dict for {inst entry} $macro_gates {
  lassign $entry gate net
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {leaf root} $leaves {
    if {$root ne $net} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$net getName] found for [$inst getName]"
  }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  $gate swapMaster $gate_master
  $gate setLocation [expr {$x + ([$inst getOrient] eq "MY" ? 3000 : -3000)}] $y
  $gate setPlacementStatus PLACED
  puts "cts: [$inst getName] gated by [$gate getName] beside [$best getName], [ord::dbu_to_microns $best_distance] um away"
}
global_connect
detailed_placement

# port budgets follow the built tree
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

report_stage 3_cts
save_stage 3_cts
