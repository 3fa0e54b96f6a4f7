# the 900 MHz grade's spare cells, as release 1.1's (flow/spares.tcl): the same mix on the same grid,
# put on free sites by the detailed placer with every placed cell locked, once the logic is legal and
# before the clock tree. They are kept from repair and resizing, as in release 1.1.
source $flow_dir/spares.tcl
set spare_locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend spare_locked $inst
  }
}
set spare_cells [spare_clusters]
detailed_placement
foreach inst $spare_locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
puts "spares: [llength $spare_cells] spare cells in $spare_cluster_count clusters"
