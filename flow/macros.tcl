source [file join [file dirname [info script]] setup.tcl]
load_stage 2_1_floorplan.odb

set block [ord::get_db_block]
lassign [core_box] core_x core_y core_right core_top
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]

# FIND THE MACROS
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    set capture([capture_rail $name]) $name
  } elseif {$master eq "fakeram_256x64"} {
    set preamble $name
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend banks $name
  }
}
set banks [lsort -dictionary $banks]
if {[array size capture] != 4 || ![info exists preamble] || [llength $banks] != 2} {
  error "expected four capture SRAMs, the preamble SRAM and two banks: [array get capture] [info exists preamble] $banks"
}

proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}
lassign [master_size $capture(xi)] capture_width capture_height
lassign [master_size $preamble] preamble_width preamble_height
lassign [master_size [lindex $banks 0]] bank_width bank_height
set halo 2.0

# CAPTURE SRAMS
# Two facing pairs from the west edge. The mirrored SRAM of each pair has its
# pins on its east side, facing its partner across a 12 um channel. The pairs
# stand back to back, 4 um apart, which leaves no row between their halos.
# A band of 10.8 um under them holds the sample input registers.
set band 10.8
set channel 12.0
set x 0.0
foreach {rail orientation gap} [list xi MY $channel xq R0 [expr {2 * $halo}] yi MY $channel yq R0 0] {
  place_macro -macro_name $capture($rail) -orientation $orientation -exact \
    -location [list [expr {$core_x + [snap_x $x]}] [expr {$core_y + [snap_y $band]}]]
  set capture_right($rail) [expr {[snap_x $x] + $capture_width}]
  set x [expr {[snap_x $x] + $capture_width + $gap}]
}

# SOLVER REGION AND BANKS
# The solver fills the east end between the two bands. The RTL freeze set its
# width at 54.108 um, 62% of the solver's area with scan flops then. With the
# kit's low-drive cells the placer filled it to 58.3% and its routes detoured:
# tree nets that global routing put at 34.5 ps of slew at SS came out at up to
# 122.3 ps once routed, 64 tree pins over 55 ps in all. It is 60.48 um wide,
# which puts its fill back near 52%; the lane array west of the banks gives up
# 6.4 um. In the first run so, the detailed route ended clean in 13 iterations
# against 17, with 30 tree pins over 55 ps once extracted and setup met at SS
# (run record "The routed ECO on the low-drive layout"). The banks stand west
# of it, pins facing east towards the loader.
set solver_area [scan_area [solver_insts]]
set region_height [expr {$core_height - $tap_band - $north_band}]
set region_width 60.480
set region_x [expr {$core_width - $region_width}]

set bank_x [snap_x [expr {$region_x - $halo - 1.0 - $bank_width}]]
set middle [expr {$tap_band + $region_height / 2}]
set lower_y [snap_y [expr {$middle - $halo - $bank_height}]]
set upper_y [expr {$lower_y + ceil(($bank_height + 2 * $halo) / 2.16) * 2.16}]
place_macro -macro_name [lindex $banks 0] -orientation MY -exact \
  -location [list [expr {$core_x + $bank_x}] [expr {$core_y + $lower_y}]]
place_macro -macro_name [lindex $banks 1] -orientation MY -exact \
  -location [list [expr {$core_x + $bank_x}] [expr {$core_y + $upper_y}]]

# PREAMBLE SRAM
# Flush with the north edge over the middle of the lane array, pins facing east.
set lanes_west [expr {$capture_right(yq) + $halo}]
set lanes_east [expr {$bank_x - $halo}]
set preamble_x [snap_x [expr {($lanes_west + $lanes_east - $preamble_width) / 2}]]
set preamble_y [expr {floor(($core_height - $preamble_height) / 2.16) * 2.16}]
place_macro -macro_name $preamble -orientation MY -exact \
  -location [list [expr {$core_x + $preamble_x}] [expr {$core_y + $preamble_y}]]

# HALOS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {round($halo * 1000)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  puts [format "MACRO %-40s %-20s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

puts [format "SOLVER cells %d area %.1f um2 region %.2f x %.2f um at x %.2f" \
  [llength [solver_insts]] $solver_area $region_width $region_height [expr {$core_x + $region_x}]]

save_stage 2_2_macros.odb
