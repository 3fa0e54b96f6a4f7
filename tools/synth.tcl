# gatesyn script for the block; make passes the inputs through the environment (tools/synth.mk)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# libraries: the slow corner in three flavours first, the macros last (the first file sets ps and fF)
read_liberty {*}$env(SYNTH_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# flops without a scan twin stay out, so that every register can be swapped for a scan flop after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# registers as the RTL writes them, for the RTL check of the layout
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
foreach file $env(SYNTH_RTL) {
    read_rtl -top $env(SYNTH_TOP) $file
}
if {[info exists env(SYNTH_PARAMS)]} {
    foreach pair $env(SYNTH_PARAMS) {
        read_rtl -parameter $pair
    }
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_cell_usage -flat > $out/reports/cells.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist -flat $out/$env(SYNTH_TOP).v
