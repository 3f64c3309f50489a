# flops become their scan twins in place: D, CLK and QN keep their nets, SE joins the enable port
set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$enable_net eq "NULL"} {
    error "scan_swap: port $::env(SCAN_ENABLE_PORT) has no net"
}

set twins {}
foreach {plain scan} $::env(SCAN_SWAP_CELLS) {
    set master [$db findMaster $scan]
    if {$master eq "NULL"} {
        error "scan_swap: no master $scan"
    }
    dict set twins $plain $master
}

set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]

    # the twin has more pins, which swapMaster refuses
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $plain] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm $::env(SCAN_ENABLE_PIN)] connect $enable_net
    if {$status ne "NONE"} {
        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    incr swapped
}

puts "scan_swap: $swapped flops swapped, $kept excluded"
