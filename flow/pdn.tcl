# Power grid

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set outline [hwp_outline]
dict with outline {}

# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps are laid at the dense pitch everywhere and every second pair of
# M5, M6 and M7 is taken out later where the virus current is low.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
# M8 and M9 straps stay under 0.5 um wide, where their spacing rule is 40 nm.
# Straps of 1 um and more need 1 um gaps, and M8 is at most 2 um wide, so wide
# straps on a legal pitch carry a tenth less metal. The config's 0.40 um on a
# 1.08 um pitch keeps the share of metal of 2 um straps on 5.4 um.
set top_width $::env(HWP_TOP_STRAP_WIDTH)
set top_pitch $::env(HWP_TOP_STRAP_PITCH)
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]
add_pdn_stripe -grid top -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# keep the V6 cuts 45 nm apart and the V8 cuts legal in the stream-out
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# macro pins on M4 join the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
