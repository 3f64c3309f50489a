# settings come from the environment so that both levels share this script
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out $out/stages

set_thread_count $::env(SYNTH_THREADS)

read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# registers stay as written, so that the RTL comparison can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# always-enabled clock gates and the revision ties survive only under dont_touch
set kept [get_cells -hierarchical -quiet $::env(SYNTH_DONT_TOUCH)]
if {[llength $kept]} {
    set_dont_touch $kept
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# reports
report_results
report_cell_usage
report_cell_usage -flat
report_design_area
report_checks -path_count 20 -digits 1
report_check_types -max_slew -max_capacitance -violators

write_netlist -flat -paths $out/$top.v
