# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 straps down to the rails, M8 and M9 mesh for the bumps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $::env(TOP_GRID_M5_OFFSET)
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# the default via arrays put V6 cuts 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch {0.078 0.078}

# the default via array breaks the M8 to M9 cut spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M6 straps reach the M9 mesh through stacked vias. M7 over the
# tiles carries the row-1 inputs, and the wide power via rule drew a 1.3 um M7
# pad on every stack, a third of the M7 tracks over a tile. The stacks take
# one column of plain cuts on M7's tracks instead, with minimum-width M7 where
# the router offers it.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells nzt_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tile -layers {M6 M9} -max_columns 1 -dont_use_vias {.*widePWR.*} -cut_pitch {0.114 0.114} \
  -ongrid {M7} {*}$::env(TOP_STACK_ARGS)

# SRAMs: M5 straps over their M4 pins, joined to the M8 mesh
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows 2 -cut_pitch {0.078 0.078}
