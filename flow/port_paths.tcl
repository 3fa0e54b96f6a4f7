# the timing views count a port's arc from its own register's clock pin, which the SDC's budget
# against the mean arrival does not see; the valid and ready outputs' paths, one register, a
# reset gate and a port buffer each, take LVT cells so that every arc keeps the neighbours' budget;
# the reset branch buffers stay as they are, kept from repair
set port_pattern {mesh_req?_ready chan_*_valid}
set swapped 0
foreach port [get_ports $port_pattern] {
  foreach path [find_timing_paths -to $port -path_delay max -group_path_count 4 -scene slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_R $master] || [$inst isDoNotTouch]} {
        continue
      }
      set twin [[ord::get_db] findMaster [string range $master 0 end-1]L]
      if {$twin eq "NULL"} {
        error "port_paths: no LVT twin of $master"
      }
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "port_paths: $swapped cells on the valid and ready output paths swapped to LVT"
if {$swapped == 0} {
  error "port_paths: no cell swapped on the paths of $port_pattern"
}

# a faster register output can take hold margin from its other loads
repair_timing -hold -hold_margin 0
