# arrivals of every clk sink through both levels, as the own check takes them
source [file join [file dirname [info script]] .. own clock_insertion.tcl]

set register_clock [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  dict set register_clock [get_full_name [$pin instance]] [get_full_name $pin]
}
set memories [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] { get_full_name $cell }]

# port registers: those that capture a group's inputs and those that drive its outputs
proc port_registers {inputs outputs} {
  set found {}
  set pins {}
  if {[llength $inputs]} { lappend pins {*}[get_fanout -from [get_ports $inputs] -endpoints_only] }
  if {[llength $outputs]} { lappend pins {*}[get_fanin -to [get_ports $outputs] -startpoints_only] }
  foreach pin $pins {
    set instance [$pin instance]
    if {$instance eq "NULL"} continue
    set name [get_full_name $instance]
    if {[dict exists $::register_clock $name]} { dict set found [dict get $::register_clock $name] 1 }
  }
  return [dict keys $found]
}

proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc report_group {label clock entries} {
  if {![llength $entries]} { error "group $label has no clock pins" }
  set entries [lsort -real -index 0 $entries]
  set times [lmap entry $entries { lindex $entry 0 }]
  set low [lindex $times 0]
  set high [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "handoff: group %s clock %s pins %d min %.1f max %.1f skew %.1f mean %.1f" \
    $label $clock [llength $entries] $low $high [expr {$high - $low}] $mean]
  foreach entry [lrange $entries 0 2] {
    puts [format "handoff: pin %s earliest %.1f %s" $label [lindex $entry 0] [lindex $entry 2]]
  }
  foreach entry [lreverse [lrange $entries end-2 end]] {
    puts [format "handoff: pin %s latest %.1f %s" $label [lindex $entry 0] [lindex $entry 2]]
  }
}

# clk sinks by kind
set groups [dict create all {} tile_flops {} top_flops {} srams {}]
set by_pin [dict create]
foreach entry $arrivals {
  set pin [lindex $entry 2]
  dict set by_pin $pin $entry
  dict lappend groups all $entry
  if {[string range $pin 0 [string last / $pin]-1] in $memories} {
    dict lappend groups srams $entry
  } elseif {[string match u_tile*/* $pin]} {
    dict lappend groups tile_flops $entry
  } else {
    dict lappend groups top_flops $entry
  }
}
dict for {label entries} $groups { report_group $label clk $entries }

# port registers of each interface
set interfaces {
  quad_port clk {quad_valid quad_data[*]} {quad_ready}
  fill_port clk {fill_valid fill_data[*]} {fill_ready}
  pm_port clk {pm_ready} {pm_valid pm_data[*]}
  apb_port apb_pclk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
}
foreach {label clock inputs outputs} $interfaces {
  set entries {}
  foreach pin [port_registers $inputs $outputs] {
    if {$clock eq "clk"} {
      if {![dict exists $by_pin $pin]} { error "port register $pin of $label is no clk sink" }
      lappend entries [dict get $by_pin $pin]
    } else {
      lappend entries [list [clock_arrival $pin $clock] 0 $pin]
    }
  }
  report_group $label $clock $entries
}
