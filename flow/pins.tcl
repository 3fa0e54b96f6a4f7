# a later grade keeps the pins of release 1.1: each signal pin takes the layer and shape listed
# in flow/pins_release_1_1.txt, and nothing is placed anew
if {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne ""} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set source [open $::env(PIN_FILE)]
  set copied 0
  while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name is no port of this netlist"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr copied
  }
  close $source
  set ports [llength [lsearch -all -not -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^(VDD|VSS)$}]]
  if {$copied != $ports} {
    error "pins: $copied pins in $::env(PIN_FILE), the netlist has $ports signal ports"
  }
  puts "pins: $copied pins from $::env(PIN_FILE)"
  return
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc edge_group {edge low high patterns {order 1}} {
  set names [port_names $patterns]
  if {$names eq {}} {
    error "no ports match $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $low]-[format %.3f $high]
  if {$order} {
    set_io_pin_constraint -pin_names $names -group -order
  }
}

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_height / 2.0}]
set edge_gap 4.0

# buffer block span on the east edge
set buffer_low $die_height
set buffer_high 0.0
foreach inst [macro_instances {^u_copier[./]u_buffer[./]}] {
  set box [$inst getBBox]
  set buffer_low [expr {min($buffer_low, [ord::dbu_to_microns [$box yMin]])}]
  set buffer_high [expr {max($buffer_high, [ord::dbu_to_microns [$box yMax]])}]
}

# west: lane 0 requests in the north half, lane 1 in the south half
edge_group left [expr {$middle + 1.0}] [expr {$die_height - $edge_gap}] {mesh_req0_*}
edge_group left $edge_gap [expr {$middle - 1.0}] {mesh_req1_*}

# east: lane commands above and below the buffer, copier commands, read return and write data beside it
edge_group right [expr {$buffer_high + 1.0}] [expr {$die_height - $edge_gap}] {chan_l0_*}
edge_group right $edge_gap [expr {$buffer_low - 1.0}] {chan_l1_*}
# the data pins follow the macros' bit slices, which the trial placement finds
edge_group right $buffer_low $buffer_high {chan_cp_* chan_rd_* chan_wd_*} 0

# north: register ring in the east part
edge_group top [expr {$die_width / 2.0}] [expr {$die_width - $edge_gap}] {ring_*}

# south: clocks and resets, and each scan chain's ports side by side in its own stretch,
# from west to east as the chains lie
set stretch [expr {($die_width - 2.0 * $edge_gap) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set low [expr {$edge_gap + $chain * $stretch}]
  edge_group bottom $low [expr {$low + $stretch - 1.0}] [list "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"]
}
set_io_pin_constraint -pin_names [port_names {clk_core clk_ring rst_core_n rst_ring_n scan_en}] -region bottom:*

place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance $edge_gap
