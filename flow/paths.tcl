source [file join [file dirname [info script]] setup.tcl]

# worst paths after global placement at the slow corner, functional mode, on placement wires
open_stage 2_place 0
estimate_parasitics -placement
report_checks -path_delay max -scene slow -group_path_count 5 -format end
report_checks -path_delay max -scene slow -path_group clk_core -fields {fanout} -digits 1
