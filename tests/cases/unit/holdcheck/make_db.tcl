# Placed holdchain database and its estimated SPEF, set by the caller: case_dir, top, out_db, out_spef, liberty_files
source [file join [file dirname [info script]] .. .. small build_db.tcl]

# Wires from the placement, with the platform's layer RC
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $out_spef
