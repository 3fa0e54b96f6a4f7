source [file join [file dirname [info script]] setup.tcl]

# worst paths of a saved stage at the slow corner, functional mode
set stage $::env(PATHS_STAGE)
open_stage $stage [expr {$stage ne "2_place"}]
estimate_parasitics -placement
report_checks -path_delay max -scene slow -group_path_count 5 -format end
report_checks -path_delay max -scene slow -path_group clk_core -fields {fanout} -digits 1
