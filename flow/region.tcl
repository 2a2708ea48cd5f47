source [file join [file dirname [info script]] setup.tcl]
load_stage 2_5_pdn.odb

set block [ord::get_db_block]
lassign [core_box] core_x core_y core_right core_top

# SOLVER REGION
# East of the banks and between the two bands, as the macros were placed. A
# fence keeps other logic out, so that the solver sits at its own density.
set banks_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set banks_east [expr {max($banks_east, [[$inst getBBox] xMax] / 1000.0)}]
  }
}
set west [expr {$core_x + [snap_x [expr {$banks_east + 3.0 - $core_x}]]}]
set south [expr {$core_y + $tap_band}]

set region [odb::dbRegion_create $block solver]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($west * 1000)}] [expr {round($south * 1000)}] \
  [expr {round($core_right * 1000)}] [expr {round(($core_top - $north_band) * 1000)}]
set group [odb::dbGroup_create $region solver]
set members [solver_insts]
foreach inst $members {
  $group addInst $inst
}

set area [scan_area $members]
set north [expr {$core_top - $north_band}]
set region_area [expr {($core_right - $west) * ($north - $south)}]
puts [format "REGION solver %d cells %.1f um2 in %.2f x %.2f um, %.1f%% of the region" \
  [llength $members] $area [expr {$core_right - $west}] [expr {$north - $south}] \
  [expr {100 * $area / $region_area}]]

save_stage 2_6_region.odb
