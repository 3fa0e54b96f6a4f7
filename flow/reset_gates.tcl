# the valid and ready outputs are each gated by the core's synchronized reset, whose net also
# resets registers all over the block; the gates of each edge get a buffer of their own on it,
# and the rest of its loads a third, so that the port paths do not run through the whole reset
# tree. The synchronizer's own net and the three buffers are kept from repair, which would
# otherwise take the branches back into the tree.
set block [ord::get_db_block]
set reset_flop [$block findInst {u_core_reset.rst_n$_DFF_P_}]
if {$reset_flop eq "NULL"} {
  error "reset_gates: no core reset synchronizer output flop"
}
set reset_net [[$reset_flop findITerm QN] getNet]

proc port_gate {port_name} {
  # the gate behind the port's buffer
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set input_net [[$buffer findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "reset_gates: no gate drives the buffer of $port_name"
}

# Synthesis can feed a port gate from inverters and buffers that it put on the reset net for other loads.
# A gate that sees the net's own polarity is moved onto the net, and one that sees the other polarity
# gets an inverter of its own beside it.
proc reset_inversions {net reset_net} {
  set inversions 0
  for {set level 0} {$level < 4} {incr level} {
    if {$net eq $reset_net} {
      return $inversions
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
  }
  return -1
}

proc own_inverter {iterm reset_net} {
  set block [ord::get_db_block]
  set gate [$iterm getInst]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] \
    reset_inverter_[$gate getName]]
  set net [odb::dbNet_create $block reset_inverter_out_[$gate getName]]
  $iterm disconnect
  $iterm connect $net
  [$inverter findITerm Y] connect $net
  [$inverter findITerm A] connect $reset_net
  $inverter setLocation {*}[$gate getLocation]
  $inverter setPlacementStatus PLACED
  return $inverter
}

set branches {}
foreach side {west east} patterns {{mesh_req?_ready} {chan_l?_valid chan_cp_valid chan_wd_valid}} {
  set pins {}
  foreach port [get_ports $patterns] {
    set gate [port_gate [get_full_name $port]]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inversions [reset_inversions [$iterm getNet] $reset_net]
      if {$inversions < 0} {
        continue
      }
      if {$inversions % 2 == 1} {
        set iterm [[own_inverter $iterm $reset_net] findITerm A]
      } elseif {$inversions > 0} {
        $iterm disconnect
        $iterm connect $reset_net
      }
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $pins] != [llength [get_ports $patterns]]} {
    error "reset_gates: [llength $pins] reset gates found on the $side edge for [llength [get_ports $patterns]] outputs"
  }
  lappend branches [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
    -buffer_name reset_gates_$side -net_name reset_gates_$side]]
  puts "reset_gates: $side edge, [llength $pins] gates on a buffer of their own"
}

set others {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $branches [[$iterm getInst] getName]] < 0} {
    lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
lappend branches [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $others -buffer_name reset_tree \
  -net_name reset_tree]]
set_dont_touch [get_nets [$reset_net getName]]
foreach buffer $branches {
  set_dont_touch [get_cells $buffer]
}

# the edge branches too: with spare cells in the rows, repair rebuffered the east one into a chain of three.
# insert_buffer numbers the names it is given, so the nets are found from the buffers.
foreach buffer [lrange $branches 0 1] {
  set branch_net [[[$block findInst $buffer] findITerm Y] getNet]
  set_dont_touch [get_nets [$branch_net getName]]
  puts "reset_gates: [$branch_net getName] kept from repair"
}
puts "reset_gates: [llength $others] other loads behind a third buffer"
