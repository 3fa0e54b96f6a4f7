# at_mean_arrival picks each port delay's reference register from the clock arrivals held while the
# constraints are read, and a stage reads them before its wires, so the ports were timed from another
# register than sign-off picks (one clocked 4.3 ps later at FF in release 4.0). The constraints are
# read again whenever a stage has loaded its wires after the tree; the one-corner view sessions read
# their own and are left alone.
foreach command {extract_parasitics estimate_parasitics} {
  rename ::$command ::${command}_before_reference
  proc ::$command {args} [format {
    %s_before_reference {*}$args
    if {[info exists ::clock_tree_built] && $::clock_tree_built
        && "shift_fast" in [lmap scene [sta::scenes] {$scene name}]} {
      read_constraints 1
      set_propagated_clock [all_clocks]
    }
  } $command]
}
