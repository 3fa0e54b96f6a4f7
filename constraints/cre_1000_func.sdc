source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan held off in functional mode, so scan muxes pass data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro has a typical view only, so it takes twice the derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# west mesh stop, the 800 MHz budget of 560 ps scaled to the period (560/1250 of 1000 ps)
set core [at_mean_arrival clk_core]
set mesh_in [get_ports {mesh_req?_valid mesh_req?_hdr*}]
set mesh_out [get_ports mesh_req?_ready]
set_input_delay {*}$core -max 448 $mesh_in
set_input_delay {*}$core -min 0 $mesh_in
set_output_delay {*}$core -max 448 $mesh_out
set_output_delay {*}$core -min 0 $mesh_out

# east channel arbiter, 500 ps scaled alike (500/1250 of 1000 ps)
set chan_in [get_ports {chan_*_ready chan_rd_*}]
set chan_out [get_ports {chan_l?_valid chan_l?_hdr* chan_cp_valid chan_cp_hdr* chan_wd_valid chan_wd_last chan_wd_data*}]
set_input_delay {*}$core -max 400 $chan_in
set_input_delay {*}$core -min 0 $chan_in
set_output_delay {*}$core -max 400 $chan_out
set_output_delay {*}$core -min 0 $chan_out

# north register ring
set ring [at_mean_arrival clk_ring]
set ring_in [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan ports carry nothing while scan_en is low; one core period bounds them here, and the shift mode gives their budget
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ring to core: settings cross by a request through two-stage synchronizers and stay still until it is acknowledged, so one core period bounds their skew
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# core to ring: status crosses by the same handshake, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# each reset pin is asynchronous and goes only to its own two-stage synchronizer, which samples both its edges; each pin is bounded by one period of its clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]
