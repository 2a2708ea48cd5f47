set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set flow_scripts [file dirname [info script]]
load_clocked_stage 5_3_eco.odb
# The layers and reserves of the global route stage, as in the routed ECO.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25

set block [ord::get_db_block]
set db [ord::get_db]

# LAST REPAIR STAGE
# The routed ECO's last repair (flow/last_repair.tcl) in a session of its own,
# on the routed ECO's database as read from its file. In the first release run
# of 1.3's flow, where it ran in the routed ECO's session after the second
# round's route, the same repair of the same database (the same bytes as in
# the run before) routed the register-file select net between the kept wires
# with 9 pins over the 320 ps slew limit (worst 398.1 ps, against 3 pins at up
# to 328.8 ps before the repair), while in a session of its own it left none:
# the router then starts from the database alone, not from the state that the
# session's earlier routes left behind. The stage writes the repaired
# database, or the routed ECO's own when the repair's route does not end
# clean.
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] last_repair.tcl]
set clock_slew_limit 55.0

extract_round last_input $flow_dir/5_3_eco.odb
report_round "routed ECO database, extracted"
set routed [last_repair_round $flow_dir/5_3_eco.odb]

if {![info exists last_repair_failed]} {
  # ANTENNAS
  check_antennas -report_file $flow_dir/5_3_last_antennas.rpt

  # REPORTS
  report_clock_arrivals {clk hclk} [port_register_clock_pins]
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

file copy -force $routed $flow_dir/5_3_last.odb.tmp
file rename -force $flow_dir/5_3_last.odb.tmp $flow_dir/5_3_last.odb
