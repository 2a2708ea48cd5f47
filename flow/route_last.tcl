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
# on the routed ECO's database as read from its file: the router then starts
# from the database alone, not from the state that the routed ECO's routes
# left behind. Up to three passes, each extracted after its route; the stage
# writes the last pass's database once setup and hold are met at SS and FF,
# nothing is over its slew or capacitance limit and no clock pin is over 60 ps
# at SS, and otherwise stops the flow with an error.
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] last_repair.tcl]
set clock_split_prefix last_clk_split_
set clock_slew_limit 55.0
set last_passes 3

proc last_worst_slack {side} {
  set worst inf
  foreach corner $::corners {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]])}]
  }
  return $worst
}

# Clock pin slew, slew and capacitance violations, and the worst setup and
# hold slack at either corner, of the database in memory.
proc judge {label} {
  lassign [report_round $label] clock_worst slews caps
  return [list $clock_worst $slews $caps [last_worst_slack max] [last_worst_slack min]]
}

set routed $flow_dir/5_3_eco.odb
extract_round last_input $routed
lassign [judge "routed ECO database, extracted"] clock_worst slews caps setup hold
for {set pass 1} {$slews || $caps || $clock_worst > 60.0 || $setup < 0 || $hold < 0} {incr pass} {
  if {$pass > $last_passes} {
    last_repair_stop [format "after %d passes, setup WNS %.1f ps, hold WNS %.1f ps, %d max slew and %d max capacitance violations, worst clock pin %.1f ps" \
      $last_passes $setup $hold $slews $caps $clock_worst]
  }
  set routed [last_repair_pass $pass $setup $hold]
  extract_round last_$pass $routed
  lassign [judge "last repair pass $pass, extracted"] clock_worst slews caps setup hold
}
puts [format "LAST REPAIR %d passes, setup WNS %.1f ps and hold WNS %.1f ps, nothing over the slew or capacitance limit or 60 ps of clock pin slew" \
  [expr {$pass - 1}] $setup $hold]

# ANTENNAS
check_antennas -report_file $flow_dir/5_3_last_antennas.rpt

# REPORTS
report_clock_arrivals {clk hclk} [port_register_clock_pins]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

file copy -force $routed $flow_dir/5_3_last.odb.tmp
file rename -force $flow_dir/5_3_last.odb.tmp $flow_dir/5_3_last.odb
