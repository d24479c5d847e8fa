# Pin placement, wave outputs under the wave former

source [file join [file dirname [info script]] pins.tcl]

# The wave former sits in the left half of the bottom arm. Spread along the
# whole bottom edge, its outputs crossed the staging field, where the macros
# leave only M5 and above, and global routing overflowed there. Keep them on
# the bottom edge left of the notch.
set names [ports wave_valid wave_first wave_last wave_beat* wave_lane_valid* wave_credit \
  wave_shader_id* wave_uniform* wave_attr* wave_args*]
spread $names x 0 1 [expr {$core_x0 + 1.0}] [expr {$notch_x - 1.0}] {M5 M7}
