source [file join [file dirname [info script]] setup.tcl]

# worst paths after global placement at the slow corner, functional mode, on placement wires
open_stage 2_place 0
estimate_parasitics -placement

# ten endpoints of every path group, and the worst path over all groups in full
report_checks -path_delay max -scene slow -group_path_count 10 -format end
report_checks -path_delay max -scene slow -fields {fanout} -digits 1

# the paths that the plan named from release 1.0's placed paths (run 11): the hold queue's release
# into each lane's request ready, the L1 route decision into L2, the copier's write-address
# incrementer, and the lane command valids
foreach {name pattern} {
  hold_queue_release u_lane*.mesh_ready_q*/D
  l1_route_decision u_lane*.l2_old*/D
  write_address_incrementer u_copier.write_address_next*/D
} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "paths: no pin matches $pattern"
  }
  puts "named path $name"
  report_checks -path_delay max -scene slow -to $pins -format end
}
puts "named path command_valids"
report_checks -path_delay max -scene slow -to [get_ports {chan_l0_valid chan_l1_valid}] -format end

# endpoints listed in the file PATH_ENDPOINTS, one register D pin or port a line, for a table beside
# another layout's
if {[info exists ::env(PATH_ENDPOINTS)] && $::env(PATH_ENDPOINTS) ne ""} {
  set in [open $::env(PATH_ENDPOINTS)]
  set names [split [string trim [read $in]] "\n"]
  close $in
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "paths: no pin or port $name"
    }
    set path [lindex [find_timing_paths -path_delay max -scene slow -to $pin] 0]
    if {$path eq ""} {
      error "paths: no path to $name"
    }
    # the path's start, its cell stages and their thresholds, and its data arrival
    set stages 0
    set flavours {R 0 L 0 SL 0}
    set start ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} {
        continue
      }
      set inst [get_property $point_pin instance]
      if {$start eq ""} {
        set start [get_full_name $inst]
      }
      if {[get_property $point_pin direction] eq "output"
          && [regexp {_ASAP7_75t_(R|L|SL)$} [get_full_name [get_property $inst liberty_cell]] -> flavour]} {
        incr stages
        dict incr flavours $flavour
      }
    }
    puts "endpoint $name slack [format %.1f [get_property $path slack]] arrival [format %.1f [get_property $path arrival]]\
      stages $stages flavours $flavours from $start"
  }
}
