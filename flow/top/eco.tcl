# last violations on the routed wires: slews at every corner, hold at FF, in
# rounds of extraction, edits, incremental global route and detailed route
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORTS_DIR)/5_route_eco.spef
  read_spef $::env(REPORTS_DIR)/5_route_eco.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -violators -digits 1
}

# the smallest buffer of at least twice the drive, or none
proc eco_stronger {cell} {
  if {![regexp {^BUFx(\d+)(f?)_(ASAP7_75t_\w+)$} $cell -> size fast flavor]} { return "" }
  foreach next {2 3 4 5 6f 8 10 12 16f 24} {
    if {[regsub {f$} $next {}] >= 2 * $size} { return BUFx${next}_$flavor }
  }
  return ""
}

proc eco_inst_location {inst} {
  return [[sta::sta_to_db_inst $inst] getLocation]
}

proc eco_pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A design repair here buffered 281 routed nets for length and cost 330 ps of
# setup, so only the nets near their slew limit are mended. The limit is taken
# at 85% of its 320 ps, since the flow's extraction reads a little under
# sign-off's. A load far from its driver gets a repeater halfway, which takes
# every load of the net nearer to it than to the driver; a near one gets a driver
# of twice the drive, else a repeater for the loads beyond the midpoint. A
# stronger driver after a long wire's repeater, or a weak one after a strong
# one, mends nothing.
proc eco_mend_slews {round} {
  set_max_transition 272 [current_design]
  # scan_en is held at 0 in function, which hides the slews on its own nets
  if {$::env(TOP_ECO_SCAN_SLEWS)} { unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)] }
  with_output_to_variable text {report_check_types -max_slew -violators}
  if {$::env(TOP_ECO_SCAN_SLEWS)} { set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)] }
  set done {}
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    if {[get_full_name $net] in $done} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    lappend done [get_full_name $net]
    set inst [get_cells -of_objects $driver]
    set cell [get_property $inst ref_name]
    lassign [eco_inst_location $inst] x0 y0
    lassign [eco_pin_location $pin] x1 y1
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set stronger [eco_stronger $cell]

    # A delay cell drives no wire: a hold cell of round 1 left 428 ps on its
    # net, and 347 ps with a repeater halfway. A buffer beside it takes the loads.
    if {[string match HB* $cell]} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
        -location [list [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]] -buffer_name slew_driver
      puts "eco $round: buffer beside [get_full_name $inst] ($cell) for [llength $loads] loads"
      incr count
      continue
    }

    if {abs($x1 - $x0) + abs($y1 - $y0) <= 60000 && $stronger ne ""} {
      replace_cell $inst [get_lib_cells */$stronger]
      puts "eco $round: [get_full_name $inst] from $cell to $stronger for $pin_name"
      incr count
      continue
    }
    set xm [expr {($x0 + $x1) / 2}]
    set ym [expr {($y0 + $y1) / 2}]
    set far {}
    foreach load $loads {
      lassign [eco_pin_location $load] x y
      if {abs($x - $xm) + abs($y - $ym) < abs($x - $x0) + abs($y - $y0)} { lappend far $load }
    }
    if {[llength $far] == [llength $loads] && [llength $loads] > 1} {
      # every load lies beyond the midpoint: the repeater takes all but the nearest
      set nearest ""
      set best ""
      foreach load $loads {
        lassign [eco_pin_location $load] x y
        set d [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $d < $best} { set best $d; set nearest $load }
      }
      set far [lsearch -all -inline -not -exact $far $nearest]
    }
    if {$far eq ""} { set far [list $pin] }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $far \
      -location [list [expr {$xm / 1000.0}] [expr {$ym / 1000.0}]] -buffer_name slew_repeater
    puts "eco $round: repeater from [get_full_name $inst] ($cell) halfway to $pin_name for [llength $far] of [llength $loads] loads"
    incr count
  }
  set_max_transition 320 [current_design]
  puts "eco $round: $count nets mended"
  return $count
}

# An input port must reach only buffers, the hold repair's included. One
# whose pin still meets a register or a tile's pin directly, such as a scan
# input that needed no hold cell, gets a buffer beside the pin.
proc eco_buffer_bare_inputs {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set bare 0
    foreach iterm [$net getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]] \
            && ![string match HB* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare || ![llength $loads]} continue
    set box [$bterm getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] -buffer_name port_buffer
    puts "eco: buffer for input [$bterm getName], [llength $loads] loads"
    incr count
  }
  return $count
}

# An output driven straight from logic gets a buffer of its own ahead of the
# pin, as sign-off wants every port to meet a buffer. A scan chain may end on
# a flop that drives its port (run top-20, layout c2).
proc eco_buffer_bare_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $cell] && ![string match HB* $cell]} { set bare 1 }
    }
    if {!$bare} continue
    set buffer [odb::dbInst_create $block $master port_out_buffer_$count]
    set port_net [odb::dbNet_create $block "[$net getName]_port"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "eco: buffer for output [$bterm getName]"
    incr count
  }
  if {$count} { global_connect }
  return $count
}

# round 1: port registers, slews and hold
eco_extract
if {$::env(TOP_PORT_WINDOW) > 0} { source [file join [file dirname [info script]] port_leaves.tcl] }
global_route -start_incremental
if {$::env(TOP_PORT_WINDOW) > 0} { port_leaves_apply }
eco_mend_slews 1

# The paths under the setup aim on the routed wires get larger or faster cells
# in place, so that few nets are routed again; the tree stays as it is. With
# buffers allowed too, the repair of one layout ended 138 ps worse and was
# taken back whole (run top-19).
if {$::env(TOP_ROUTED_SETUP_MARGIN) > 0} {
  repair_timing -setup -setup_margin $::env(TOP_ROUTED_SETUP_MARGIN) -sequence "size vt_swap swap" \
    -skip_last_gasp -verbose
}
eco_buffer_bare_inputs
eco_buffer_bare_outputs
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# Flat timing counts the clk inputs from the mean arrival of both levels,
# which the tiles' flops hold below the top's when they come early; the
# hold repair then times those inputs from that mean.
set core_inputs [get_ports {quad_valid quad_data[*] fill_valid fill_data[*] pm_ready}]
set flat_shift [expr {[info exists ::port_flat_shift] ? min(0.0, $::port_flat_shift) : 0.0}]
if {$flat_shift < 0} { set_input_delay {*}[at_mean_arrival clk] -min $flat_shift $core_inputs }
if {$::env(TOP_ROUTED_HOLD_ENDS) eq "missed"} {
  source $::env(REPAIR_HOOKS)
  repair_hold_missed_ends 7
} else {
  repair_timing -hold -hold_margin 7 -verbose
}
if {$flat_shift < 0} { set_input_delay {*}[at_mean_arrival clk] -min 0 $core_inputs }
set_dont_use [get_lib_cells */HB*]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
eco_extract

# round 2: slews that the first round's wires left
global_route -start_incremental
if {[eco_mend_slews 2] > 0} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  eco_extract
} else {
  global_route -end_incremental
}
