foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)

# without the supply mesh and its pins, which hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  }
}
save_image -resolution $::env(TOP_IMAGE_RESOLUTION) $::env(TOP_IMAGE)
