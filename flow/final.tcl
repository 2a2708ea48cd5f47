set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_clocked_stage 5_4_fill.odb

# SHORT WIRE ENDS
# After the last change to the routing and before the database and DEF are
# written, so that database, DEF and GDS hold the same wires.
source [file join [file dirname [info script]] wire_ends.tcl]

# DATABASE AND HAND-OFF VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $flow_dir/final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/final.lef

# EXTRACTION
# ASAP7 has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/final.spef
}
write_sdc -no_timestamp $flow_dir/final.sdc

# REPORTS
report_corner_timing "routed"
report_clock_arrivals {clk hclk} [port_register_clock_pins]
set worst_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts [format "CLOCK worst clock pin slew %.1f ps" $worst_slew]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
