source [file join [file dirname [info script]] setup.tcl]

set final_dir $layout_dir/final
file mkdir $final_dir
set part $::env(FINAL_PART)

if {$part eq "views"} {
  open_stage 5_eco
  set_propagated_clock [all_clocks]
  write_def $final_dir/cre.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/cre.v
  write_sdc $final_dir/cre.sdc
  write_abstract_lef -bloat_occupied_layers $final_dir/cre.lef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $final_dir/cre.spef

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
  exit
}

# timing view of one corner, read without the drivers at the inputs, which would count
# the driving cell into every arc
define_corners $part
set libraries [expr {$part eq "slow" ? $::env(KIT_LIBS_SS) : $::env(KIT_LIBS_FF)}]
foreach lib [concat $libraries $::env(KIT_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $layout_dir/5_eco.odb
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
