source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] stage_paths.tcl]
