source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_stitch.odb

# ELECTRICAL REPAIR
# A buffer at every port, then slew, capacitance and fanout repair, which also
# builds the scan_en tree. Clocks are still ideal.
buffer_ports -inputs -outputs
repair_design
global_connect

# Global placement leaves some cells of other units inside the fence.
join_fence

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# The port registers were held in place through placement. Later stages may
# resize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [is_scan_flop $inst]} {
    $inst setPlacementStatus PLACED
  }
}

save_stage 3_3_place.odb
