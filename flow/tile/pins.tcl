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

# The 1.25 GHz grade keeps release 1.3's pins. Each pin gets the exact box of
# the table, made in the database, since place_pin rounds the centre of the
# 37 nm M3 pins and so grows them by 1 nm past the die; the pin placer leaves
# fixed pins where they are.
if {[info exists ::env(TILE_PIN_TABLE)]} {
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set places [open $::env(TILE_PIN_TABLE)]
    set placed 0
    foreach line [split [read $places] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: no port $name for the table's pin" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
            [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
        $bpin setPlacementStatus FIRM
        incr placed
    }
    close $places
    puts "pins: $placed pins placed from $::env(TILE_PIN_TABLE)"
}
