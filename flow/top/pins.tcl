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

# Release 1.3 keeps release 1.2's pins, so each signal pin is placed where
# that top has it, and the pin placer leaves placed pins where they are. The
# regions above hold for a pin that the table does not list.
set places [open $::env(TOP_PIN_TABLE)]
set placed 0
foreach line [split [read $places] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $places
puts "pins: $placed pins placed as in release 1.2"
