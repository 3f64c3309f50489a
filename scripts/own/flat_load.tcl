# both levels linked flat: the top's netlist over eight copies of the tile's
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design nzt_top

set tiles [get_cells -filter "ref_name == nzt_tile" *]
if {[llength $tiles] != 8} { error "expected 8 instances of nzt_tile, found [llength $tiles]" }
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_spef $::env(TOP_SPEF)
puts "own: tile spef $::env(TILE_SPEF)"
puts "own: top spef $::env(TOP_SPEF)"

# port budgets follow the tree's mean arrival, as at sign-off. Before the top has a
# tree its clock net is one unbuffered wire, so both levels are then timed with ideal clocks.
if {$::env(TOP_TREE)} {
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  puts "own: clocks propagated"
} else {
  read_sdc $::env(MODE_SDC)
  puts "own: clocks ideal, the top has no clock tree"
}
