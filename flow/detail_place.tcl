source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_stitch.odb

set block [ord::get_db_block]

# ELECTRICAL REPAIR
# A buffer at every port, then slew, capacitance and fanout repair, which also
# builds the scan_en tree. Clocks are still ideal.
buffer_ports -inputs -outputs
repair_design
global_connect

# Global placement leaves some cells of other units inside the fence, and new
# buffers join no group. Whatever lies inside joins it, or legalization would
# push it out.
set region [$block findRegion solver]
set group [$block findGroup solver]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
}
puts "REGION $joined cells inside the fence joined the solver group"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# The port registers were held in place through placement. Later stages may
# resize them.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [is_scan_flop $inst]} {
    $inst setPlacementStatus PLACED
  }
}

save_stage 3_3_place.odb
