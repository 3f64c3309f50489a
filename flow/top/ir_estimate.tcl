# static drop of the placed top at the typical corner, fed at the bump points
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TOP_RESULTS)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the platform leaves M8 and M9 without resistance, which stops the analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# macros at their planned power, cells at the default activity
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(TOP_MACRO_MW) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(TOP_MACRO_MW) $master] / 1000.0}]
  }
}
report_power

set_pdnsim_net_voltage -net VDD -voltage $::env(TOP_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -vsrc $::env(TOP_VSRC)/VDD.vsrc
analyze_power_grid -net VSS -vsrc $::env(TOP_VSRC)/VSS.vsrc
