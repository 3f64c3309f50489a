source [file join [file dirname [info script]] geometry.tcl]

set plan [top_plan]
set ::env(DIE_AREA) [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]
puts "nzt_top die [dict get $plan die] core [dict get $plan core]"
puts "nzt_top tile array [dict get $plan array], channels [dict get $plan channel]"

# The tie repair below would replace the revision ties with copies beside
# their loads. They stay one a bit, where the spare script places them.
set revision [get_cells $::env(REVISION_CELLS)]
if {[llength $revision] != 8} { error "found [llength $revision] revision ties, expected 8" }
set_dont_touch $revision
