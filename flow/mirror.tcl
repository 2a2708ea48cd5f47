# MIRRORING
# The legalizer's mirror step reads the tree stage's database from its file
# before anything else is loaded. Run at the end of the tree stage's own
# session, it mirrored 19,713 cells in some clean builds of one commit and
# 19,714 in others, on the same database: delaybuf_76_clk stood R0 or MY, and
# every later stage parted from there. On the database read from its file it
# mirrored 19,714 in every session tried.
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
