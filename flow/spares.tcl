# Spare cells: clusters on a grid over the rows and one beside the copier and each lane, inputs tied
# low, outputs open, so that a later fix needs only metal. Release 1.1's functional ECO places them on
# release 1.0's layout (flow/functional_eco.tcl); the 900 MHz grade places them in its own placement
# stage, before the clock tree (flow/place_spares.tcl). The floorplan check reads the pitch from here.
set spare_pitch_x 21.6
set spare_pitch_y 21.6
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  flop DFFHQNx1_ASAP7_75t_R
}

# the point of the rows nearest to (x, y) within a box of the grid, or nothing where no row crosses it
proc row_point {x y half_x half_y} {
  set best {}
  set best_distance 1e18
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set left [expr {[$box xMin] + 2000}]
    set right [expr {[$box xMax] - 2000}]
    if {$right <= $left || [$box yMax] <= $y - $half_y || [$box yMin] >= $y + $half_y
        || $right <= $x - $half_x || $left >= $x + $half_x} {
      continue
    }
    set px [expr {min(max($x, $left), $right)}]
    set py [$box yMin]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

proc centroid {pattern} {
  set x 0
  set y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# creates the clusters, each cell at its cluster's point of the rows for the detailed placer to put
# on free sites; returns the cells and leaves the number of clusters in ::spare_cluster_count
proc spare_clusters {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set sites {}
  set step_x [ord::microns_to_dbu $::spare_pitch_x]
  set step_y [ord::microns_to_dbu $::spare_pitch_y]
  for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
      set point [row_point $x $y [expr {$step_x / 2}] [expr {$step_y / 2}]]
      if {$point ne {}} {
        lappend sites $point
      }
    }
  }
  set reach [ord::microns_to_dbu 40.0]
  foreach pattern {u_copier.* u_lane0.* u_lane1.*} {
    lappend sites [row_point {*}[centroid $pattern] $reach $reach]
  }

  set spare_cells {}
  set cluster 0
  foreach site $sites {
    lassign $site x y
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $low
    lappend spare_cells $tie
    foreach {kind master_name} $::spare_mix {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend spare_cells $inst
    }
    foreach inst [lrange $spare_cells end-[llength $::spare_mix] end] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr cluster
  }
  set ::spare_cluster_count $cluster
  return $spare_cells
}
