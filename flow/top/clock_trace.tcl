# clock arrivals at every pin of the clk tree, on the tree stage's estimates or
# on the routed and extracted wires, for scripts/clock_trace.py
foreach lib $::env(TRACE_LIBS) { read_liberty $lib }
read_db $::env(TRACE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TRACE_WIRE_RC)]} { source $::env(TRACE_WIRE_RC) }
if {[info exists ::env(TRACE_RULES)] && $::env(TRACE_RULES) ne ""} {
  source $::env(ESTIMATE_HOOKS)
  estimate_with_extraction_rules $::env(TRACE_RULES)
}
if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
  read_spef $::env(TRACE_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

proc trace_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [list $early $late] }
  return ""
}

set block [ord::get_db_block]
set out [open $::env(TRACE_OUT) w]
puts $out "pin\tnet\tmaster\tdirection\tx\ty\tearly\tlate"
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set arrival [trace_arrival [get_pins $name]]
    if {$arrival eq ""} continue
    if {[$iterm isOutputSignal]} {
      # a driver is timed at its input, so that a stage reads from input to input
      set input [$inst findITerm A]
      if {$input eq "NULL"} { set input [$inst findITerm CLK] }
      if {$input eq "NULL"} continue
      set name "[$inst getName]/[[$input getMTerm] getName]"
      set arrival [trace_arrival [get_pins $name]]
      if {$arrival eq ""} continue
      set direction driver
    } else {
      set direction load
    }
    lassign [$inst getLocation] x y
    puts $out [join [list $name [$net getName] [[$inst getMaster] getName] $direction \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] {*}$arrival] "\t"]
  }
}
close $out

# wire capacitance of each clock net, to set against its routed length
set out [open [file rootname $::env(TRACE_OUT)]_nets.tsv w]
puts $out "net\twire_cap"
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  with_output_to_variable text {report_net -digits 3 [$net getName]}
  if {[regexp {Wire capacitance: ([-0-9.e]+)} $text -> cap]} { puts $out "[$net getName]\t$cap" }
}
close $out
puts "trace: [$block getName] written to $::env(TRACE_OUT)"
