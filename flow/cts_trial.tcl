source [file join [file dirname [info script]] setup.tcl]

# the clock-tree trial: a built tree judged before routing, on the clock-tree stage's database and
# placement wires (TRIAL_STAGE picks another stage; a routed one is extracted). It reports
#  - the clock-gating setup of every clock gate at SS, the macro gates' one by one,
#  - insertion and skew of each clock at SS and FF, the macro clock pins counted, and each macro
#    clock pin's arrival beside its gate's clock pin,
#  - hold at FF on the macro inputs,
#  - and, with TRIAL_ACTIVITY (pin activity of a workload, per second), the power of the layout.
# Each figure is printed on a line that starts with "trial"; a figure that can't be made stops it.
set stage [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : "3_cts"}]
set activity [expr {[info exists ::env(TRIAL_ACTIVITY)] ? $::env(TRIAL_ACTIVITY) : ""}]

# power is judged at TT, as the sign-off command gives it: with an activity the typical corner is
# loaded too, and the timing figures below stay at SS and FF
if {$activity ne ""} {
  proc read_libraries {} {
    define_corners slow fast typical
    foreach lib $::env(KIT_LIBS_SS) { read_liberty -corner slow $lib }
    foreach lib $::env(KIT_LIBS_FF) { read_liberty -corner fast $lib }
    foreach lib $::env(KIT_LIBS_TT) { read_liberty -corner typical $lib }
    foreach lib $::env(KIT_MACRO_LIBS) {
      foreach corner {slow fast typical} { read_liberty -corner $corner $lib }
    }
  }
}
open_stage $stage 1
set_propagated_clock [all_clocks]
if {$stage eq "3_cts"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}
set block [ord::get_db_block]
puts "trial stage $stage"

# times as the commands give them, in the libraries' unit (ps)
proc ps {value} {
  return [format %.1f $value]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# worst slack of the paths to a list of pins in one scene, and the endpoint
proc worst_to {pins delay scene} {
  set paths [find_timing_paths -path_delay $delay -scene $scene -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    error "trial: no $delay path at $scene to [llength $pins] pins"
  }
  set path [lindex $paths 0]
  return [list [ps [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# macros, their clock pins, inputs and gates
set macros {}
set macro_inputs {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend clock_gates [$inst getName]
  }
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"
        && [$iterm getNet] ne "NULL"} {
      lappend macro_inputs [get_pins "[$inst getName]/[$mterm getName]"]
    }
  }
}
if {[llength $macros] == 0 || [llength $macro_inputs] == 0} {
  error "trial: no macros or macro inputs found"
}
puts "trial macros [llength $macros] inputs [llength $macro_inputs] clock_gates [llength $clock_gates]"

# clock-gating setup at SS, the gate's own clock against its enable
set gated 0
foreach inst $macros {
  set name [$inst getName]
  set gate [driver_of [[$inst findITerm clk] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    puts "trial macro $name clk [ps [get_property [get_pins $name/clk] arrival_max_rise]] (no gate of its own)"
    continue
  }
  incr gated
  set gate_name [$gate getName]
  lassign [worst_to [get_pins $gate_name/ENA] max slow] slack endpoint
  puts "trial macro $name clk [ps [get_property [get_pins $name/clk] arrival_max_rise]]\
    gate [[$gate getMaster] getName] CLK [ps [get_property [get_pins $gate_name/CLK] arrival_max_rise]]\
    gating_setup_slow $slack"
}
puts "trial gated_macros $gated of [llength $macros]"
if {[llength $clock_gates] > 0} {
  set enables [get_pins [lmap gate $clock_gates {string cat $gate /ENA}]]
  lassign [worst_to $enables max slow] slack endpoint
  puts "trial gating_setup_slow_worst $slack at $endpoint"
  report_checks -path_delay max -scene slow -to $enables -format full_clock_expanded -digits 1
}

# insertion and skew: every sink of each clock, macro clock pins among them, derates included
foreach scene {slow fast} {
  with_output_to_variable latency [list report_clock_latency -scene $scene -digits 1]
  puts $latency
  set clock ""
  set rising 0
  set found 0
  foreach line [split $latency "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set rising 0
    } elseif {[string trim $line] eq "rise -> rise"} {
      set rising 1
    } elseif {[string match "fall*" [string trim $line]]} {
      set rising 0
    } elseif {$rising && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
      puts "trial clock $clock $scene insertion $late skew [format %.1f [expr {$late - $early}]]"
      incr found
    }
  }
  if {$found < 2} {
    error "trial: clock latency of both clocks not found at $scene"
  }
}

# the latest register clock pin and the latest macro clock pin of clk_core at SS, apart: faster
# leaves alone would make the macro pins the latest sinks
set latest [dict create register {-1 ""} macro {-1 ""}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
    set pin_name clk
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set kind register
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  if {$pin eq "" || [lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > [lindex [dict get $latest $kind] 0]} {
    dict set latest $kind [list $arrival [get_full_name $pin]]
  }
}
dict for {kind entry} $latest {
  lassign $entry arrival pin
  if {$pin eq ""} {
    error "trial: no $kind clock pin of clk_core found"
  }
  puts "trial clock clk_core latest_$kind [ps $arrival] at $pin"
}

# hold at FF into the macros' address, data, enable and mask pins
lassign [worst_to $macro_inputs min fast] slack endpoint
puts "trial macro_input_hold_fast $slack at $endpoint"
report_checks -path_delay min -scene fast -to $macro_inputs -group_path_count 5 -format end -digits 1
lassign [worst_to $macro_inputs max slow] slack endpoint
puts "trial macro_input_setup_slow $slack at $endpoint"
puts "trial setup_slow [ps [worst_slack -max -scene slow]] hold_fast [ps [worst_slack -min -scene fast]]"

# the layout's power at TT on the workload's activity, on every pin that the activity names and that
# the layout kept; the clock tree's and repair's new cells take the activity that timing propagates.
# The macros' view holds a flat energy a clock edge, not a power model of the memory, so the macro
# group is shown apart from the logic
if {$activity ne ""} {
  set in [open $activity]
  set named 0
  set annotated 0
  set skipped 0
  while {[gets $in line] >= 0} {
    # the file is Tcl: its assignments hold the activity, and the code after them is not read
    if {![string match "set *" $line]} {
      incr skipped
      continue
    }
    if {![regexp {activity\((.+)\.([A-Za-z0-9_]+(?:\\\[[0-9]+\\\])?)\)"? \{(\S+) (\S+)\}} $line -> inst pin density duty]} {
      if {[regexp {activity\(([^.()]+)\)"? \{(\S+) (\S+)\}} $line -> port density duty]} {
        continue
      }
      error "trial: unread activity line: $line"
    }
    incr named
    set pin [get_pins -quiet "$inst/$pin"]
    if {$pin eq ""} {
      continue
    }
    # densities are per second; the command takes them per time unit of the libraries (ps)
    set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    incr annotated
  }
  close $in
  if {$named == 0 || $annotated < 0.8 * $named} {
    error "trial: $annotated of $named activity pins found in the layout"
  }
  puts "trial activity $annotated of $named pins annotated, $skipped lines other than assignments skipped"
  with_output_to_variable power [list report_power -scene typical -digits 3]
  puts $power
  set groups {}
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
      error "trial: no $group line in the power report"
    }
    dict set groups $group [format %.2f [expr {$total * 1e3}]]
  }
  set logic [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  puts "trial power typical logic_mw [format %.2f $logic] registers_mw [dict get $groups Sequential]\
    combinational_mw [dict get $groups Combinational] clock_mw [dict get $groups Clock]\
    macro_view_mw [dict get $groups Macro] total_mw [dict get $groups Total]"
} else {
  puts "trial power: no activity given, no power figure"
}
