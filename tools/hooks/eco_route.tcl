# After detailed routing of the late change: the same mending as after the frozen design's routing
source [file join [file dirname [info script]] route.tcl]
