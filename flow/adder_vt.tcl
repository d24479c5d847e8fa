# Vt of the full adders
#
# Timing repair resizes and swaps the Vt of single-output cells but leaves the
# two-output full adder as synthesis mapped it. The address units' index adders
# are strings of full adders, so a full adder on a path with less than the
# given setup slack moves to the next faster Vt of HWP_ADDER_CELLS (slowest
# first).

proc hwp_adder_vt {slack_limit} {
  set order $::env(HWP_ADDER_CELLS)
  set swapped 0
  set adders 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ FA*"] {
    set master [get_property $cell ref_name]
    set index [lsearch -exact $order $master]
    if {$index < 0} continue
    incr adders
    if {$index == [llength $order] - 1} continue
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack eq ""} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst < $slack_limit} {
      replace_cell $cell [lindex $order [expr {$index + 1}]]
      incr swapped
    }
  }
  puts "Adders: $swapped of $adders full adders moved to a faster Vt (slack under $slack_limit ps)"
  return $swapped
}
