# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has a typical view only, so its delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request port
set_input_delay {*}$outside -max 560 [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$outside -max 560 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# DFI command ports
set_output_delay {*}$outside -max 625 [get_ports dfi*]
set_output_delay {*}$outside -min 0 [get_ports dfi*]

# notice ports
set_output_delay {*}$outside -max 500 [get_ports ntc*]
set_output_delay {*}$outside -min 0 [get_ports ntc*]

# power manager
set_input_delay {*}$outside -max 440 [get_ports {pm_req pm_mode*}]
set_input_delay {*}$outside -min 0 [get_ports {pm_req pm_mode*}]
set_output_delay {*}$outside -max 440 [get_ports {pm_ack pm_idle}]
set_output_delay {*}$outside -min 0 [get_ports {pm_ack pm_idle}]

# scan
set_input_delay {*}$outside -max 440 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 440 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous to clk and enters through a two-flop synchronizer, so only a
# bound of one period on its wire is kept, counted from the port without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# A hold check against clk means nothing for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
