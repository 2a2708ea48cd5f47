# MODE
# func.sdc and shift.sdc name their mode and source this file. Read alone, it is
# the flow's own set, with func periods and scan_en free, so that the flow
# repairs hold on the shift paths and keeps the registers behind clock gates timed.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period 1000
  set hclk_period 2000
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip may deliver hclk up to 50 ps before or after clk at the pins. The
# phase counts between the two clocks only, so it is added to their
# uncertainty. As a source latency on hclk it also split the AHB ports from
# the hclk registers, which share that source, by 100 ps.
foreach {from to} {clk hclk hclk clk} {
  set_clock_uncertainty -setup 80 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 58 -from [get_clocks $from] -to [get_clocks $to]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Hold scan_en so that only the paths of the mode are timed (0 functional, 1 shift).
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the cell derate.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# BOUNDARY
# The timing views leave the port driver out, since it would count into every
# arc of the views.
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
if {$sdc_mode ne "shift"} {
  set_load 2 [get_ports {tap_data* tap_load}]
}

source /opt/signoff/sdc.tcl

# SAMPLE BUS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {smp_*}]
set_input_delay {*}$outside -min 0 [get_ports {smp_*}]

# TAP BUS
set_output_delay {*}$outside -max 450 [get_ports {tap_data* tap_load}]
set_output_delay {*}$outside -min 0 [get_ports {tap_data* tap_load}]

# AHB
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_input_delay {*}$outside -max 1000 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1000 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# RESET
# rst_n is asynchronous at the pin. Bound its wire to the reset synchronizer and
# drop the hold check, since the synchronizer takes care of release.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n] -to [get_pins u_reset_sync/*/RESETN]
set_false_path -hold -from [get_ports rst_n]

# SCAN
# The test controller drives the scan ports at shift speed. They get a fifth of
# the period, which is easily met in functional mode too.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.2 * $clk_period}] [get_ports [concat scan_en $clk_scan_in]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $clk_scan_in]]
set_output_delay {*}$outside -max [expr {0.2 * $clk_period}] [get_ports $clk_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $clk_scan_out]

if {$sdc_mode eq "flow"} {
  # scan_en changes only between shift and capture, many test clocks apart. The
  # flow gives its setup the shift period and keeps its hold check.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold -end 9 -from [get_ports scan_en]
}

set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max [expr {0.2 * $hclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max [expr {0.2 * $hclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
