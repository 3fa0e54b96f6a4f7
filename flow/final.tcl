source [file join [file dirname [info script]] setup.tcl]

set final_dir $layout_dir/final
file mkdir $final_dir
set part $::env(FINAL_PART)
set stage $::env(FINAL_STAGE)

if {$part eq "views"} {
  open_stage $stage
  set_propagated_clock [all_clocks]
  write_def $final_dir/cre.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/cre.v
  write_abstract_lef -bloat_occupied_layers $final_dir/cre.lef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $final_dir/cre.spef

  # feed points: the controller's M8 straps, one of each net every 21.6 um, cross the block's
  # M7 supply pins of the same net; only there does the block take current
  set feed_pitch 21.6
  set block [ord::get_db_block]
  set sources [open $final_dir/cre_power.toml w]
  puts $sources "\[power\]"
  foreach net_name {VDD VSS} first [list [expr {$feed_pitch / 4.0}] [expr {3.0 * $feed_pitch / 4.0}]] {
    set columns {}
    set top 1e9
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
          lappend columns [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
          set top [expr {min($top, [ord::dbu_to_microns [$wire yMax]])}]
        }
      }
    }
    set points {}
    set feeds [open $final_dir/$net_name.vsrc w]
    for {set y $first} {$y < $top} {set y [expr {$y + $feed_pitch}]} {
      foreach x [lsort -real -unique $columns] {
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
        puts $feeds [format "%.3f, %.3f, 0.5, 0.7" $x $y]
      }
    }
    close $feeds
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
  }
  close $sources

  # static drop at those feeds, every macro at 3 mW (or the grade's figure), the rest at a default
  # activity; an estimate ahead of sign-off, which takes the workload's power
  set macro_power [expr {[info exists ::env(MACRO_POWER_MW)] ? $::env(MACRO_POWER_MW) / 1000.0 : 0.003}]
  set_power_activity -input -activity 0.2
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner slow
    }
  }
  foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -corner slow -vsrc $final_dir/$net_name.vsrc
  }

  # stream: cell layouts merged under the routed DEF; the macros have no layout and stay empty
  set technology $final_dir/cre.lyt
  exec python3 $::env(FLOW_UTILS)/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $technology --reference-dir $final_dir \
    --lef-files $::env(KIT_TECH_LEF) {*}$::env(KIT_CELL_LEFS) {*}$::env(KIT_MACRO_LEFS)
  set cell_layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  exec klayout -zz -rd design_name=cre -rd in_def=$final_dir/cre.def -rd in_files=[join $cell_layouts] \
    -rd seal_file= -rd out_file=$final_dir/cre.gds -rd tech_file=$technology -rd layer_map= \
    -r $::env(FLOW_UTILS)/def2stream.py > $final_dir/merge.log 2>@1

  # constraints of each mode, with this layout's reference pins written out so that they stand without the
  # procedures that the source constraints call; the flow leaves scan_en free in the functional mode, so it
  # is held at 0 again here
  set_mode func
  set_case_analysis 0 [get_ports scan_en]
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $final_dir/cre_$mode.sdc
  }
  exit
}

# timing view of one corner, read without the drivers at the inputs, which would count
# the driving cell into every arc
define_corners $part
set libraries [expr {$part eq "slow" ? $::env(KIT_LIBS_SS) : $::env(KIT_LIBS_FF)}]
foreach lib [concat $libraries $::env(KIT_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $layout_dir/$stage.odb
set source [open $::env(SDC)]
set views_sdc $final_dir/cre_views.sdc
set target [open $views_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name cre_$part $final_dir/cre_$part.lib
