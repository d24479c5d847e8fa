# Grid trim and pins

source [file join [file dirname [info script]] pdn_trim.tcl]

# place the pins once the straps stand, so that each takes a free track
source [file join [file dirname [info script]] pins.tcl]
