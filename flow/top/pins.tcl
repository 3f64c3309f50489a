source [file join [file dirname [info script]] geometry.tcl]

set plan [top_plan]
lassign [dict get $plan die] - - die_width -
lassign [dict get $plan strip] - strip_y - -
lassign [dict get $plan sram_row] row_x - - sram_top

# quad port on the west, level with the strip and the SRAM row
set_io_pin_constraint -pin_names [get_ports {quad_*}] -region left:${strip_y}-${sram_top}

# fill port on the north, above the west end of the SRAM row
set fill_east [expr {$row_x + 60.0}]
set_io_pin_constraint -pin_names [get_ports {fill_*}] -region top:0-${fill_east}

# pass-mask port on the east, level with the strip
set pm_top [expr {$strip_y + 40.0}]
set_io_pin_constraint -pin_names [get_ports {pm_*}] -region right:${strip_y}-${pm_top}

# APB on the south-west, then clock and resets, then scan
set apb_east [expr {$row_x + 40.0}]
set clock_west [expr {$die_width / 2 - 10.0}]
set clock_east [expr {$die_width / 2 + 10.0}]
set_io_pin_constraint -pin_names [get_ports {apb_*}] -region bottom:0-${apb_east}
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:${clock_west}-${clock_east}
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:${apb_east}-${die_width}
