# the timing views count a port's arc from its own register's clock pin, which the SDC's budget
# against the mean arrival does not see; the valid and ready outputs' paths, one register, a
# reset gate and a port buffer each, and the lane commands' paths take LVT cells so that every
# arc keeps the neighbours' budget; the reset branch buffers stay as they are, kept from repair.
# A lane command bit can gain repair buffers on its way to the port
# (chan_l1_hdr[54] of release 2.2's first layout, 684.6 ps against 667 ps before this step took
# the commands)

# every cell on the four worst paths at SS to one port that has a twin of flavour $to, from one of the
# flavours $from, takes that twin, unless it is kept from repair; returns how many were swapped.
# Release 4.0's output step (flow/fast/port_paths.tcl) runs after this one and takes it too
proc swap_port_paths {port from to} {
  set swapped 0
  foreach path [find_timing_paths -to $port -path_delay max -group_path_count 4 -scene slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regexp "^(.*_ASAP7_75t_)([join $from |])\$" $master -> stem]} {
        continue
      }
      set twin [[ord::get_db] findMaster $stem$to]
      if {$twin eq "NULL"} {
        error "port_paths: no $to twin of $master"
      }
      $inst swapMaster $twin
      incr swapped
    }
  }
  return $swapped
}

set port_pattern {mesh_req?_ready chan_*_valid chan_l?_hdr*}
set swapped 0
foreach port [get_ports $port_pattern] {
  incr swapped [swap_port_paths $port {R} L]
}
puts "port_paths: $swapped cells on the valid, ready and lane command output paths swapped to LVT"
if {$swapped == 0} {
  error "port_paths: no cell swapped on the paths of $port_pattern"
}

# a faster register output can take hold margin from its other loads
repair_timing -hold -hold_margin 0
