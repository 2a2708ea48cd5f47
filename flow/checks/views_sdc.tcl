source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set sdc [file join $views_dir fogbow_iqc_$mode.sdc]
open_report views_check_sdc_${mode}_$corner

# TEXT
# Plain SDC: no sourced file, no project variable or procedure, clocks
# propagated and scan_en held for the mode.
set problems {}
if {![file readable $sdc]} {
  note "problem: no SDC $sdc"
  verdict FAIL "no hand-off SDC for $mode"
}
set text [read [set handle [open $sdc]]]
close $handle
if {[regexp -line {^\s*source\s} $text]} {
  lappend problems "the SDC sources another file"
}
foreach word {clock_tree_built at_mean_arrival mean_clock_arrival sdc_mode timing_view /opt/signoff} {
  if {[string first $word $text] >= 0} {
    lappend problems "the SDC holds '$word'"
  }
}
set value [dict get {func 0 shift 1} $mode]
if {![regexp -line "^set_case_analysis $value \\\[get_ports \\{scan_en\\}\\\]\$" $text]} {
  lappend problems "scan_en is not held at $value"
}
foreach clock {clk hclk} {
  if {![regexp -line "^set_propagated_clock \\\[get_clocks \\{$clock\\}\\\]\$" $text]} {
    lappend problems "$clock is not propagated"
  }
}

# READ IN OPENSTA
# The kit's libraries of the corner with the RVT buffers of the port driver,
# the hand-off netlist and SPEF. Every warning while the SDC is read counts.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]] 0]
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog [input_file NETLIST]
link_design fogbow_iqc
read_spef [input_file SPEF_FILE]

set log [file join $checks_dir views_check_sdc_${mode}_$corner.read]
sta::redirect_file_begin $log
set failed [catch {read_sdc $sdc} message]
sta::redirect_file_end
set handle [open $log]
set read_log [read $handle]
close $handle
if {$failed} {
  lappend problems "read_sdc stopped: $message"
}
foreach line [split $read_log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend problems "while reading: $line"
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
note [format "%s read in OpenSTA at %s: %d lines, worst setup slack %.1f ps, hold %.1f ps" \
  [file tail $sdc] $corner [llength [split $text \n]] $setup $hold]
foreach problem [lrange $problems 0 19] {
  note "problem: $problem"
}
set summary [format "%s at %s: setup %+.1f ps, hold %+.1f ps" $mode $corner $setup $hold]
if {[llength $problems]} {
  verdict FAIL "[llength $problems] problems, first: [lindex $problems 0]; $summary"
}
verdict PASS $summary
