# worst setup slack of the plan's long paths on the routed top, with the
# distance from start to end, at one corner on its extracted wires
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

proc pin_location {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  } else {
    set term [$block findITerm $name]
    if {$term eq "NULL"} { return "" }
    set box [$term getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc budget {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} { error "budget $name: no path" }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set distance "-"
  set from [pin_location $start]
  set to [pin_location $end]
  if {$from ne "" && $to ne ""} {
    set distance [format %.0f [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
  }
  puts [format "budget %-26s slack %7.1f ps  %5s um  %s -> %s" $name [get_property $path slack] $distance \
    [get_full_name $start] [get_full_name $end]]
}

set srams [get_cells -hierarchical *u_ram]
budget fill_port_to_registers -from [get_ports {fill_valid fill_data[*]}]
budget sram_inputs -to [get_pins -of_objects $srams -filter "direction == input"]
budget fill_to_sram_writes -from [get_cells u_fill_parser.*] -to [get_pins -of_objects $srams -filter "direction == input"]
budget fill_ready -to [get_ports fill_ready]
budget fill_valid_to_arbiter -from [get_ports fill_valid] -to [get_cells u_arbiter.*]
budget quad_ready -to [get_ports quad_ready]
budget quad_port_to_registers -from [get_ports {quad_valid quad_data[*]}]
budget broadcast_to_tiles -to [get_pins {u_tile*/in_*}]
budget stall_to_tiles -to [get_pins u_tile*/stall]
budget stall_to_gates -through [get_pins -hierarchical *stall*] -to [get_pins -hierarchical *u_icg/ENA]
budget tiles_to_gather -from [get_pins {u_tile*/out_*}]
budget tiles_to_gather_gate -from [get_pins {u_tile*/out_valid}] -to [get_pins u_gather.u_gate_data.u_icg/ENA]
budget pm_ready -from [get_ports pm_ready]
budget pm_ready_to_arbiter -from [get_ports pm_ready] -to [get_cells u_arbiter.*]
budget pass_mask_port -to [get_ports {pm_valid pm_data[*]}]
budget scan_in_to_tiles -to [get_pins u_tile*/scan_in*]
budget tiles_to_scan_out -from [get_pins u_tile*/scan_out*]
