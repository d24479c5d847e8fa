# Clock tree preparation

# estimate clock wires on M5, where the trunk runs
set_wire_rc -clock -layer M5

# Take the macro clock pins off the clock before the tree is built. Left on, the
# tree builder gives the macros a tree of their own, which clocks them far ahead
# of the registers; they hang on the register tree after it is built.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ::hwp_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set port [lsearch -inline -exact $clock_ports [lindex $ports 0]]
    if {$port eq ""} continue
    lappend ::hwp_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $port]
    $iterm disconnect
  }
}
puts "Clock: [llength $::hwp_macro_clock_pins] macro clock pins taken off for the tree"
