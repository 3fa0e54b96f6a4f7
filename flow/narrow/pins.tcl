# every signal pin keeps release 2.1's edge, layer, shape and order along its edge, as
# flow/pins_release_1_1.txt lists them, and takes a place of this outline
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

set listed {}
set source [open $::env(PIN_FILE)]
while {[gets $source line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lappend listed $line
}
close $source

# the listed outline: east pins end on its east edge, north pins on its north edge
set listed_width 0
set listed_height 0
foreach line $listed {
  lassign $line name layer x1 y1 x2 y2
  set listed_width [expr {max($listed_width, $x2)}]
  set listed_height [expr {max($listed_height, $y2)}]
}

# pins by edge, each with its centre along the edge
set edges [dict create west {} east {} south {} north {}]
foreach line $listed {
  lassign $line name layer x1 y1 x2 y2
  if {$x1 == 0} {
    dict lappend edges west [list $name $layer [expr {($y1 + $y2) / 2}] $line]
  } elseif {$x2 == $listed_width} {
    dict lappend edges east [list $name $layer [expr {($y1 + $y2) / 2}] $line]
  } elseif {$y1 == 0} {
    dict lappend edges south [list $name $layer [expr {($x1 + $x2) / 2}] $line]
  } elseif {$y2 == $listed_height} {
    dict lappend edges north [list $name $layer [expr {($x1 + $x2) / 2}] $line]
  } else {
    error "pins: $name is on no edge of the listed outline"
  }
}

# offset and pitch of a layer's tracks along the edge
proc track_pattern {layer_name vertical} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set pattern [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  return [list [lindex $pattern 0] [lindex $pattern 2]]
}

# a shift that keeps every pin on its track: a multiple of the M4, M5 and M6 pitches (48 and 64 nm)
proc track_shift {distance} {
  return [expr {192 * round(double($distance) / 192)}]
}

# piecewise-linear map of a centre through anchor pairs (listed, new), in order
proc map_through {anchors position} {
  set previous [lindex $anchors 0]
  foreach anchor [lrange $anchors 1 end] {
    lassign $previous from_low to_low
    lassign $anchor from_high to_high
    if {$position <= $from_high} {
      return [expr {$to_low + double($position - $from_low) * ($to_high - $to_low) / ($from_high - $from_low)}]
    }
    set previous $anchor
  }
  error "pins: $position lies beyond the last anchor"
}

# pins closer than a micron in the list keep their exact spacing; others follow the map and
# snap to their layer's track
proc place_edge {pins anchors vertical edge_name} {
  set placed {}
  set previous_listed ""
  set previous_new 0
  set last_on_layer [dict create]
  foreach pin [lsort -integer -index 2 $pins] {
    lassign $pin name layer centre line
    if {$previous_listed ne "" && $centre - $previous_listed < 1000} {
      set new [expr {$previous_new + $centre - $previous_listed}]
    } else {
      lassign [track_pattern $layer $vertical] offset pitch
      set new [expr {$offset + $pitch * round(([map_through $anchors $centre] - $offset) / double($pitch))}]
    }
    if {$new <= $previous_new && $previous_listed ne ""} {
      error "pins: $name would leave its order on the $edge_name edge"
    }
    if {[dict exists $last_on_layer $layer] && $new - [dict get $last_on_layer $layer] < [lindex [track_pattern $layer $vertical] 1]} {
      error "pins: $name would sit under a track's pitch from its neighbour on $layer"
    }
    dict set last_on_layer $layer $new
    lappend placed [list $name $layer $new $line]
    set previous_listed $centre
    set previous_new $new
  }
  return $placed
}

proc centre_of {pins} {
  set sorted [lsort -integer -index 2 $pins]
  return [expr {([lindex $sorted 0 2] + [lindex $sorted end 2]) / 2}]
}

proc group_of {pins pattern} {
  return [lsearch -all -inline -regexp -index 0 $pins $pattern]
}

# table rows and buffer block, as placed
set north_row_low $height
set south_row_high 0
foreach inst [macro_instances {^u_lane[01][./]u_table[./]}] {
  set box [$inst getBBox]
  if {[string match u_lane0* [$inst getName]]} {
    set north_row_low [expr {min($north_row_low, [$box yMin])}]
  } else {
    set south_row_high [expr {max($south_row_high, [$box yMax])}]
  }
}
set middle [expr {$height / 2}]

# west: each lane's requests centred in its half of the band between the table rows
set west [dict get $edges west]
set lane0 [group_of $west {^mesh_req0_}]
set lane1 [group_of $west {^mesh_req1_}]
if {[llength $lane0] + [llength $lane1] != [llength $west]} {
  error "pins: the west edge holds pins of neither lane"
}
set lane0_shift [track_shift [expr {($middle + $north_row_low) / 2 - [centre_of $lane0]}]]
set lane1_shift [track_shift [expr {($south_row_high + $middle) / 2 - [centre_of $lane1]}]]
set west_anchors [list {0 0}]
foreach group [list $lane1 $lane0] shift [list $lane1_shift $lane0_shift] {
  foreach end {0 end} {
    set centre [lindex [lsort -integer -index 2 $group] $end 2]
    lappend west_anchors [list $centre [expr {$centre + $shift}]]
  }
}
lappend west_anchors [list $listed_height $height]

# east: the edge moves with the buffer block, so the data pins keep their bit slices beside it and
# the lanes' commands stay above and below it
set east_shift [track_shift [expr {$middle - $listed_height / 2}]]
set east_anchors [list [list 0 $east_shift] [list $listed_height [expr {$listed_height + $east_shift}]]]

# north: the ring pins keep their place in the east half
set north_shift [track_shift [expr {($width - $listed_width) / 2}]]
set north_anchors [list [list 0 $north_shift] [list $listed_width [expr {$listed_width + $north_shift}]]]

# south: clk_core at the edge's centre, so that the clock tree reaches both north corners
# alike; the pins to either side close up in proportion
set clock_centre [lindex [group_of [dict get $edges south] {^clk_core$}] 0 2]
set south_anchors [list {0 0} [list $clock_centre [expr {$width / 2}]] [list $listed_width $width]]

set placed {}
foreach {edge_name anchors vertical} [list west $west_anchors 0 east $east_anchors 0 \
  south $south_anchors 1 north $north_anchors 1] {
  lappend placed {*}[place_edge [dict get $edges $edge_name] $anchors $vertical $edge_name]
}

# each pin's listed shape, moved along its edge onto this outline
foreach pin $placed {
  lassign $pin name layer new line
  lassign $line name layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name is no port of this netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  if {$x1 == 0} {
    lassign [list $x1 [expr {$new - ($y2 - $y1) / 2}] $x2 [expr {$new + ($y2 - $y1) / 2}]] x1 y1 x2 y2
  } elseif {$x2 == $listed_width} {
    lassign [list [expr {$width - ($x2 - $x1)}] [expr {$new - ($y2 - $y1) / 2}] $width [expr {$new + ($y2 - $y1) / 2}]] x1 y1 x2 y2
  } elseif {$y1 == 0} {
    lassign [list [expr {$new - ($x2 - $x1) / 2}] $y1 [expr {$new + ($x2 - $x1) / 2}] $y2] x1 y1 x2 y2
  } else {
    lassign [list [expr {$new - ($x2 - $x1) / 2}] [expr {$height - ($y2 - $y1)}] [expr {$new + ($x2 - $x1) / 2}] $height] x1 y1 x2 y2
  }
  if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
    error "pins: $name falls off the outline"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
}

set ports [llength [lsearch -all -not -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^(VDD|VSS)$}]]
if {[llength $placed] != $ports} {
  error "pins: [llength $placed] pins in $::env(PIN_FILE), the netlist has $ports signal ports"
}
puts "pins: [llength $placed] pins in release 2.1's order, clk_core at [ord::dbu_to_microns [lindex [group_of $placed {^clk_core$}] 0 2]] um"
