set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_clocked_stage 5_1_grt.odb

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $flow_dir/5_2_route_drc.rpt -output_maze $flow_dir/5_2_maze.log \
  -droute_end_iter 64 -verbose 1

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so there is nothing for
# repair_antennas to do. The check runs all the same and must find nothing.
check_antennas -report_file $flow_dir/5_2_antennas.rpt

save_stage 5_2_route.odb
