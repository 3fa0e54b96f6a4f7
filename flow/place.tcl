source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

open_stage 1_floorplan 0
set place_density 0.62

# a first placement orders the scan chains
global_placement -density $place_density
scan_stitch

# a buffer at every port; scan_en is held by case analysis in the functional mode, which
# port buffering and repair would otherwise pass by
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_enable_port -net_name scan_enable

# steps that a later grade adds
if {[info exists ::env(PLACE_STEPS)]} {
  foreach step $::env(PLACE_STEPS) {
    source $flow_dir/$step
  }
}

global_placement -timing_driven -routability_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# steps that a later grade adds once every cell is legal
if {[info exists ::env(LEGAL_STEPS)]} {
  foreach step $::env(LEGAL_STEPS) {
    source $flow_dir/$step
  }
}

optimize_mirroring
check_placement

report_stage 2_place
save_stage 2_place
write_verilog $layout_dir/2_place.v
