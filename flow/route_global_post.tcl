# Global route report

source [file join [file dirname [info script]] stage_report.tcl]

hwp_stage_report 5_1_grt
