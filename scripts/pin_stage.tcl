source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

read_db $results_dir/1_floorplan.odb
source [file join $flow_dir pins.tcl]
