# times in ps, loads in fF
# 1.25 GHz speed grade: the 1.125 GHz grade's constraints at 800 ps; budgets stay shares of the period

# clk
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is low in use, which leaves the chains and the clock gates' test pins untimed here.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# pipeline ports, budgets as shares of the period
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks clk] period]
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
# broadcast inputs: the earliest arrival that the top provides at FF, less an allowance
# (doc/plan.rst, Tile input hold budget)
set broadcast_min_ps 30
set_input_delay {*}$outside -min $broadcast_min_ps [get_ports in_*]
set_output_delay {*}$outside -max [expr {0.75 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
