source [file join [file dirname [info script]] setup.tcl]

open_stage 3_cts
set_propagated_clock [all_clocks]

global_route -congestion_report_file $layout_dir/reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 4_groute
save_stage 4_groute

# the router starts only on timing that is nearly met
set route_slack_gate -25
set worst [worst_slack -max -corner slow]
if {$worst < $route_slack_gate} {
  error "route: setup slack [format %.1f $worst] ps at global route, below the gate of $route_slack_gate ps"
}

detailed_route -output_drc $layout_dir/reports/route_drc.rpt -verbose 1
report_stage 4_route
save_stage 4_route
