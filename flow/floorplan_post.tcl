# Floorplan keep-outs and scan flops

source [file join [file dirname [info script]] notch.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
