# Layout picture

# The layout comes as DEF, because OpenROAD can't read the router's database.
set layout [file join $::env(RESULTS_DIR) 3_place.def]
if {[info exists ::env(HWP_PICTURE_DEF)]} {
  set layout $::env(HWP_PICTURE_DEF)
}
set picture [file join $::env(WORK_HOME) placed.png]
if {[info exists ::env(HWP_PICTURE)]} {
  set picture $::env(HWP_PICTURE)
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $layout

# leave out the supply wiring and the notch obstructions, which hide the cells
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
save_image -width 2000 $picture
puts "Picture: $picture"
