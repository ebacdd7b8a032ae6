source [file join [file dirname [info script]] padding.tcl]
