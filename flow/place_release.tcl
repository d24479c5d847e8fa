# Staging port regions released

# Take the port regions off once global placement has set the ports by their
# macros. Repair buffers, detailed placement and the clock tree then use all
# the room, and the layout's DEF carries no groups: OpenROAD's DEF reader
# rejects their escaped member names.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if {[string match staging_port_* [$group getName]]} {
    odb::dbGroup_destroy $group
    incr released
  }
}
foreach region [$block getRegions] {
  if {[string match staging_port_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
puts "Regions: $released staging port regions released after global placement"
