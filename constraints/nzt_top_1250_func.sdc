# times in ps, capacitance in fF
# 1.25 GHz speed grade: clk at 800 ps, the port budgets the same shares of the period as at
# 1.125 GHz (quad and scan 355 ps of 888.89, fill 445, pass mask 400), APB and apb_pclk unchanged

# clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so they carry 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# mode: scan shift is off in use
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# quad port
set_input_delay {*}$core_outside -max 319.5 [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$core_outside -max 319.5 [get_ports quad_ready]
set_output_delay {*}$core_outside -min 0 [get_ports quad_ready]

# fill port
set_input_delay {*}$core_outside -max 400.5 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core_outside -max 400.5 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# pass-mask port
set_input_delay {*}$core_outside -max 360 [get_ports pm_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pm_ready]
set_output_delay {*}$core_outside -max 360 [get_ports {pm_valid pm_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pm_valid pm_data[*]}]

# APB port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan ports, chain 3 on apb_pclk and the rest on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
set_input_delay {*}$core_outside -max 319.5 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 319.5 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 319.5 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[3]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[3]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[3]}]

# resets
# rst_n and apb_presetn are asynchronous and enter only reset synchronizers, so
# each is bounded by one clk period from the pin and has no hold check
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# clk to apb_pclk
# the request, the acknowledge and the reset state cross through two-flop
# synchronizers, and the held index, write data and read data are stable while a
# request is pending, so each crossing is bounded by one clk period and has no hold check
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# apb_pclk to clk
# same handshake in the other direction, so the same bound and no hold check
set_max_delay 800 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
