set flow_dir [file dirname [info script]]
source [file join $flow_dir capture_cells.tcl]
source [file join $flow_dir scan_chains.tcl]
source [file join $flow_dir tie_cells.tcl]
