source [file join [file dirname [info script]] route_start.tcl]
