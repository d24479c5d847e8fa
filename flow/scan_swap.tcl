# Scan flop swap

# Every DFFHQNx* becomes the SDFHx* of the same drive and keeps its name, with SE
# on scan_en. SI stays open until the chains are stitched after the first
# placement. The reset synchronizers use DFFASRHQNx1, which has no scan twin.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
}
puts "Scan: [llength $flops] flops swapped to SDFH, SE on scan_en"
