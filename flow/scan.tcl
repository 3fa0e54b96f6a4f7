proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# the port whose clock reaches a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach input {CLK A} {
        set term [$inst findITerm $input]
        if {$term ne "NULL" && $term ne ""} {
          set next [$term getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order a strip of flops as a U from its bottom: up the west half, down the east half
proc strip_order {flops} {
  set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[center_of $flop]}]]
  set half [expr {[llength $sorted] / 2}]
  set by_x [lsort -integer -index 1 $sorted]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set order {}
  foreach item [lsort -integer -index 2 $west] { lappend order [lindex $item 0] }
  foreach item [lsort -integer -decreasing -index 2 $east] { lappend order [lindex $item 0] }
  return $order
}

proc scan_stitch {} {
  set block [ord::get_db_block]

  # scan flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }
  }
  foreach domain [dict keys $domains] {
    puts "scan: [llength [dict get $domains $domain]] scan flops on $domain"
  }
  if {![dict exists $domains clk_core] || ![dict exists $domains clk_ring]} {
    error "scan: flops of both clocks expected, found [dict keys $domains]"
  }
  if {[llength [dict keys $domains]] != 2} {
    error "scan: flops on an unknown clock, found [dict keys $domains]"
  }

  # crossing receivers, and the first stage of each synchronizer with its second
  set receivers {}
  set second_stage {}
  foreach {from to} {clk_ring clk_core clk_core clk_ring} {
    set launch_pins [lmap inst [dict get $domains $from] {get_pins [$inst getName]/QN}]
    foreach cell [get_fanout -from $launch_pins -endpoints_only -only_cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [lsearch -exact [dict get $domains $to] $inst] >= 0} {
        dict set receivers $inst 1
      }
    }
  }
  # the reset pins are sampled by synchronizers of their own, which count as receivers too
  set all_flops [concat {*}[dict values $domains]]
  foreach cell [get_fanout -from [get_ports {rst_core_n rst_ring_n}] -endpoints_only -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [lsearch -exact $all_flops $inst] >= 0} {
      dict set receivers $inst 1
    }
  }

  foreach inst [dict keys $receivers] {
    set flops {}
    foreach cell [get_fanout -from [get_pins [$inst getName]/QN] -endpoints_only -only_cells] {
      set load [$block findInst [get_full_name $cell]]
      if {$load ne "NULL" && $load ne $inst} {
        lappend flops $load
      }
    }
    set flops [lsort -unique $flops]
    if {[llength $flops] == 1} {
      dict set second_stage $inst [lindex $flops 0]
    }
  }
  puts "scan: [dict size $receivers] crossing receivers, [dict size $second_stage] of them synchronizer first stages"

  # chains: core flops in vertical strips from west to east, the ring's flops in the last chain
  set followers [dict values $second_stage]
  set units {}
  foreach domain {clk_core clk_ring} {
    set kept {}
    foreach inst [dict get $domains $domain] {
      if {[lsearch -exact $followers $inst] < 0} {
        lappend kept $inst
      }
    }
    dict set units $domain $kept
  }
  set core_chains [expr {$::scan_chains - 1}]
  set by_x [lsort -integer -index 1 [lmap inst [dict get $units clk_core] {list $inst {*}[center_of $inst]}]]
  set count [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [strip_order [lmap item [lrange $by_x $first $last] {lindex $item 0}]]
  }
  lappend chains [strip_order [dict get $units clk_ring]]

  # second stages right behind their first stages; the last flop of a chain is never a receiver
  set ordered {}
  foreach chain $chains {
    set expanded {}
    foreach inst $chain {
      lappend expanded $inst
      if {[dict exists $second_stage $inst]} {
        lappend expanded [dict get $second_stage $inst]
      }
    }
    set tail [expr {[llength $expanded] - 1}]
    while {$tail >= 0} {
      set inst [lindex $expanded $tail]
      if {![dict exists $receivers $inst] && [lsearch -exact $followers $inst] < 0} {
        break
      }
      incr tail -1
    }
    if {$tail < 0} {
      error "scan: chain [llength $ordered] has no flop that may end it"
    }
    set last [lindex $expanded $tail]
    set expanded [lreplace $expanded $tail $tail]
    lappend expanded $last
    lappend ordered $expanded
  }

  # stitch scan_in[i] through chain i to scan_out[i]
  set listing [open $::layout_dir/scan_chains.txt w]
  set index 0
  foreach chain $ordered {
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_term connect $net
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      puts $listing "$index [$inst getName]"
    }
    set old [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    # the tie cell that held the port low goes once nothing else reads it
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $index has [llength $chain] flops"
    incr index
  }
  close $listing
}
