source [file join [file dirname [info script]] geometry.tcl]

set plan [top_plan]
set ::env(DIE_AREA) [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]
puts "nzt_top die [dict get $plan die] core [dict get $plan core]"
puts "nzt_top tile array [dict get $plan array], channels [dict get $plan channel]"
