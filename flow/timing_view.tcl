set corners $::env(CORNER)
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_db $flow_dir/final.odb
read_strict_sdc constraints/views.sdc
read_spef $flow_dir/final.spef
write_timing_model -library_name fogbow_iqc_$corners -cell_name fogbow_iqc $flow_dir/fogbow_iqc_$corners.lib
