source [file join [file dirname [info script]] views.tcl]
open_block $::env(SPEF)
read_port_setting
write_port_slacks $::env(TABLE)
