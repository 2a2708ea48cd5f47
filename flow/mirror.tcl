# MIRRORING
# The legalizer's mirror step (optimize_mirroring) runs in a session of its
# own after each stage that legalizes cells: the detailed placement, the clock
# tree and the clock ECO. Its database is read from file as the first command
# of that session, before anything else is loaded or allocated.
#
# In the OpenROAD source, the step takes the nets from a hash table keyed by
# each net's address in memory, sorts them by bounding box with an unstable
# sort, and mirrors each candidate cell in that order wherever the wire length
# of its nets does not grow. Where two cells tie, the order decides. After a
# session has repaired the design on several threads, the nets lie at
# addresses that differ from run to run, and the step mirrored a different set
# of cells in runs on one input. Read from file in a fresh session, the nets
# lie at the same relative addresses in every run, and the written database
# was the same bytes in every run of make repeat-stages.
#
# This stage mirrors the clock tree stage's database.
read_db $::env(FLOW_DIR)/4_1_tree.odb
optimize_mirroring
check_placement -verbose

# TIMING AFTER THE TREE
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_strict_sdc constraints/flow.sdc
set_dont_use $::dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPORTS
report_corner_timing "clock tree"
report_clock_arrivals {clk hclk} [port_register_clock_pins]

set worst_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts [format "CLOCK worst clock pin slew %.1f ps" $worst_slew]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_cts.odb
