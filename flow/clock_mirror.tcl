# MIRRORING AFTER THE CLOCK ECO
# The legalizer's mirror step on the clock ECO's database, read from file as
# the first command of a fresh session. flow/mirror.tcl gives the reason.
read_db $::env(FLOW_DIR)/4_2_legal.odb
optimize_mirroring
check_placement -verbose

# TIMING AFTER THE CLOCK ECO
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_strict_sdc constraints/flow.sdc
set_dont_use $::dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPORTS
report_corner_timing "clock ECO"
report_clock_arrivals {clk hclk} [port_register_clock_pins]
set worst_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts [format "CLOCK worst clock pin slew %.1f ps" $worst_slew]

save_stage 4_2_clock.odb
