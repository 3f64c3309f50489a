# chains by location: flops split into equal columns, each walked in bands from the south edge up,
# so that a chain ends beside its scan_out pin on the north edge
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)
set band [expr {round($::env(SCAN_BAND_UM) * [$block getDbUnitsPerMicron])}]

proc scan_clock_root {net} {
    set seen 0
    while {$net ne "NULL" && [incr seen] < 64} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# scan flops and their clock
set flops {}
set roots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SCAN_CELLS)} continue
    # spare flops stay outside the chains
    if {[string match $::env(SPARE_PATTERN) [$inst getName]]} continue
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    dict incr roots $root
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[dict size $roots] != 1 || [dict keys $roots] ne $::env(SCAN_CLOCK)} {
    error "scan_stitch: flops on clocks {$roots}, expected $::env(SCAN_CLOCK) alone"
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $max_length} {
    error "scan_stitch: $count flops need chains of $length, over $max_length"
}

# order
set flops [lsort -integer -index 1 $flops]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set bottom [tcl::mathfunc::min {*}[lmap flop $column {lindex $flop 2}]]
    set bands {}
    foreach flop $column {
        dict lappend bands [expr {([lindex $flop 2] - $bottom) / $band}] $flop
    }
    set order {}
    foreach row [lsort -integer [dict keys $bands]] {
        set walk [lsort -integer -index 1 [dict get $bands $row]]
        if {$row % 2} {
            set walk [lreverse $walk]
        }
        lappend order {*}$walk
    }

    # the flop nearest the scan_out pin closes the chain, to keep the port path short
    set box [[$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [lmap flop $order {
        expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}
    }]
    set last [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    lappend order [lindex $order $last]
    set order [lreplace $order $last $last]

    # wiring
    set previous [scan_port_net $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm $::env(SCAN_IN_PIN)] connect $previous
        set output [$inst findITerm $::env(SCAN_OUT_PIN)]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
        lappend report "$chain [$inst getName]"
    }

    # the port's tie, if any, goes; the port then reads the last flop
    set bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads [lmap iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {set iterm} else continue
        }]
        if {![llength $loads] && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                set outputs [lmap other [$driver getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $old} {set other} else continue
                }]
                if {![llength $outputs]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old
        }
    }
    # a buffer at the pin keeps the port load off the last flop, which also drives logic
    if {[info exists ::env(SCAN_OUT_BUFFER)]} {
        lassign $::env(SCAN_OUT_BUFFER) cell input output
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "scan_out_buffer_$chain"]
        set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
        [$buffer findITerm $input] connect $previous
        [$buffer findITerm $output] connect $port_net
        set core [$block getCoreArea]
        set width [[$buffer getMaster] getWidth]
        set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        $buffer setLocation $x [expr {[$core yMax] - [[$buffer getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
        set previous $port_net
    }
    $bterm connect $previous
    puts "scan_stitch: chain $chain holds [llength $order] flops"
}

set out [open $::env(SCAN_REPORT) w]
puts $out [join $report \n]
close $out
