# times in ps, loads in fF

# clk at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode holds scan_en high, so every flop loads from its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ports, budgets as shares of the period
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks clk] period]
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
# the top's stage R registers drive the broadcast inputs in shift as in use
set broadcast_min_ps 30
set_input_delay {*}$outside -min $broadcast_min_ps [get_ports in_*]
set_output_delay {*}$outside -max [expr {0.75 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
