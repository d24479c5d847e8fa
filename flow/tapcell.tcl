# Taps and end caps

# Rows within 2 um of a macro are cut, which is the keep-out ring around every
# macro. The macro placement leaves no row piece under 14 um beside a macro.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2
