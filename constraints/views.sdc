# CLOCKS
# Functional periods on the built trees. write_timing_model sets port delays,
# loads, derates and clock latencies aside, so none is given here, and the
# chip adds its own uncertainty and pin phase budget.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_propagated_clock [all_clocks]

# SCAN ENABLE
# scan_en is left free, so that one view gives the arcs of both modes,
# scan_en and scan_in included.

# RESET
# rst_n is asynchronous at the pin. Its arc in the views is the bound to the
# reset synchronizer, and it has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to [get_pins u_reset_sync/*/RESETN]
set_false_path -hold -from [get_ports rst_n]
