set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_clocked_stage 4_2_clock.odb

# LAYERS
# Signals and clocks stop at M7, since M8 and M9 carry the chip grid. M2 holds
# the cells' pin access and the rail vias, so it keeps more in reserve. Clocks
# start at M4. Left on M2 and M3 in the packed solver fence, the register file's
# leaf nets reached 128 ps of slew at SS once extracted.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $flow_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

report_corner_timing "global route, before repair"

# REPAIR
# Slew and capacitance on the routed estimates, then setup and hold. Moved cells
# are routed again incrementally. The global-route estimate reads setup at SS
# about 27 ps worse than extraction (release 1.2's flow: +12.4 ps here, +39.1
# ps once extracted), so setup is repaired to a margin of 5 ps. Hold at FF
# came out up to 17 ps worse once extracted (+7.6 ps here, -9.7 ps), so hold
# keeps a margin of 10 ps, and the routed ECO stage repairs what extraction
# shows. Hold repair may use the kit's delay cells. Scan links get theirs
# first (see SCAN LINK HOLD in flow/setup.tcl).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
pad_scan_links 10
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -max_buffer_percent 15 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
global_connect
join_fence
detailed_placement
check_placement -verbose
end_incremental_route $flow_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# SLEW AFTER THE REROUTE
# Routed again, some one-hot read selects of the register file detour through
# the packed solver fence and came back at 373 ps against 320, and the
# extracted routes reached 433. Repair runs again on the new routes, with a
# wider margin, until none is left or three rounds have passed.
for {set round 1} {$round <= 3} {incr round} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "ELECTRICAL global route, repair round $round: $slews max slew and $caps max capacitance violations"
  if {!$slews && !$caps} break
  global_route -start_incremental
  repair_design -slew_margin 35 -cap_margin 20
  global_connect
  join_fence
  detailed_placement
  end_incremental_route $flow_dir/5_1_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
}

# HOLD AFTER THE SLEW ROUNDS
# The slew rounds' buffers took back hold that repair had given: -25.9 ps at
# FF on a lane's read address with low-drive cells. Hold is repaired once more.
if {$round > 1} {
  global_route -start_incremental
  pad_scan_links 10
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 15 -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  global_connect
  join_fence
  detailed_placement
  end_incremental_route $flow_dir/5_1_congestion_hold.rpt
  estimate_parasitics -global_routing
}

# REPORTS
report_corner_timing "global route, after repair"
report_clock_arrivals {clk hclk} [port_register_clock_pins]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_1_grt.odb
