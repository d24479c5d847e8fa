# Notch keep-out

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set outline [hwp_outline]
dict with outline {}

# cut the rows short of the notch
set row_top [hwp_dbu $notch_core_y]
set row_end [hwp_dbu $notch_core_x]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top} continue
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($row_end - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# block placement in the notch and its margin
set x0 [hwp_dbu $notch_core_x]
set y0 [hwp_dbu $notch_core_y]
set x1 [hwp_dbu $width]
set y1 [hwp_dbu $height]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# Obstruct every routing layer over the notch. The obstruction starts 100 nm
# inside it, so that pins on the notch edges keep their spacing to it.
set x0 [hwp_dbu [expr {$notch_x + 0.1}]]
set y0 [hwp_dbu [expr {$notch_y + 0.1}]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}

puts [format "Notch: rows end at x %.3f above y %.3f; blockage and M1-M9 obstructions from (%.3f, %.3f)" \
  $notch_core_x $notch_core_y $notch_x $notch_y]
