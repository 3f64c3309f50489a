# each chain's scan ports over the middle of its own column of flops
set block [ord::get_db_block]
set die [$block getDieArea]
set strip [expr {double([$die dx]) / [$block getDbUnitsPerMicron] / $::env(SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set low [expr {($chain + 0.4) * $strip}]
    set high [expr {($chain + 0.6) * $strip}]
    set_io_pin_constraint -pin_names [list "$::env(SCAN_IN_PORT)\[$chain\]" "$::env(SCAN_OUT_PORT)\[$chain\]"] \
        -region top:$low-$high
}
