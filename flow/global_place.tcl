source [file join [file dirname [info script]] setup.tcl]
load_stage 2_8_ports.odb

# GLOBAL PLACEMENT
# Timing-driven against the flow SDC with ideal clocks. The target density sits
# three points above the solver fence's own, and no higher than 65%. A denser
# target packs the fence's cells into part of it, while its register file
# needs the whole fence for its read wires: with low-drive cells at 51.6% of
# the fence and a target of 65%, global routing overflowed there. The placer
# counts the fence's cells larger (58.3%) and raises the target inside it to
# 0.59, so the lower target spreads the rest of the block more than the fence.
# Padding the fence's cells alone does not reach the global placer. The
# target stays at 0.55 or more, the lowest tried (fourth low-drive run), also
# where the fence, 60.48 um wide, is filled to under 52%.
set block [ord::get_db_block]
set fence [lindex [[$block findRegion solver] getBoundaries] 0]
set fence_cells 0.0
foreach inst [[$block findGroup solver] getInsts] {
  set master [$inst getMaster]
  set fence_cells [expr {$fence_cells + double([$master getWidth]) * [$master getHeight]}]
}
set density [expr {min(0.65, max(0.55, round(100 * $fence_cells / ([$fence getDX] * double([$fence getDY])) + 3) / 100.0))}]
puts [format "PLACE target density %.2f, solver fence %.1f%% full" $density \
  [expr {100 * $fence_cells / ([$fence getDX] * double([$fence getDY]))}]]
global_placement -density $density -timing_driven -routability_driven

save_stage 3_1_global.odb
