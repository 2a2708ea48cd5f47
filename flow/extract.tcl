source [file join [file dirname [info script]] setup.tcl]

# EXTRACTION
# In a session of its own, since extraction drops the router's patches from
# the wires in memory, which a later route in the same session then breaks.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
