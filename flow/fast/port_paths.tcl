# release 4.0's channel and mesh outputs on their own paths (the plan, The 1 GHz grade, lever 2).
# The timing view counts each output arc up to the port buffer's largest load (92 fF for a BUFx2),
# from the earliest clock arrival, so a faster tree leaves the figure as it is (design review FG-1).
# After release 2.1's step, whose swap_port_paths it uses, every cell on the worst paths to each
# clocked output goes to its SLVT twin, and each BUFx2 port buffer to BUFx3 at SLVT, whose largest
# load is the same 92 fF: 147 ps at that load at SS, against 318 ps for the RVT BUFx2. The reset
# branch buffers, kept from repair, stay as they are
set port_pattern {mesh_req?_ready chan_*_valid chan_l?_hdr* chan_cp_hdr* chan_wd_last chan_wd_data*}
set port_buffer BUFx3_ASAP7_75t_SL
set swapped 0
set buffers 0
set block [ord::get_db_block]
foreach port [get_ports $port_pattern] {
  # the port buffer: the cell that drives the port's net
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL"} {
    error "fast port_paths: no net at [get_full_name $port]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUFx2_ASAP7_75t_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst swapMaster [[ord::get_db] findMaster $port_buffer]
        incr buffers
      }
    }
  }
  incr swapped [swap_port_paths $port {R L} SL]
}
puts "fast port_paths: $buffers port buffers to $port_buffer, $swapped cells on the output paths to SLVT"
if {$buffers == 0 || $swapped == 0} {
  error "fast port_paths: nothing swapped on the paths of $port_pattern"
}

# a faster register output takes hold margin from its other loads, the scan hops first: with no
# margin here the SLVT output registers left +4.3 ps of hold at FF on a scan hop between two of
# them, and a top reading the block flat loses 4 to 6 ps more, so the repair keeps the flow's own
# hold margin, as the clock-tree stage does
repair_timing -hold -hold_margin $hold_margin
