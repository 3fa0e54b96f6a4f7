source [file join [file dirname [info script]] setup.tcl]

open_stage 2_place 0
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# the macros' clock pins leave the tree builder, which would give them a tree of their own
# clocked ahead of the registers, and join a register leaf next to them afterwards
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    dict set macro_clocks $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}

set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable

# clock net above a leaf: up through the tree's buffers to the net that the tree was built on
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    dict set leaves $net [list [tree_root $net] {*}[$driver getLocation]]
  }
}
dict for {inst net} $macro_clocks {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {leaf place} $leaves {
    lassign $place root leaf_x leaf_y
    if {$root ne $net} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$net getName] found for [$inst getName]"
  }
  [$inst findITerm clk] connect $best
  puts "cts: [$inst getName] clocked from [$best getName], [ord::dbu_to_microns $best_distance] um away"
}

# port budgets follow the built tree
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

report_stage 3_cts
save_stage 3_cts
