# ROUTED ECO, SHARED
# Procedures of the routed ECO stage and of the last repair stage after it.
# Each extraction runs in a session of its own (flow/extract.tcl) and its
# SPEF is read for both corners; ROUND names the SPEF and the log.
proc extract_round {round odb} {
  global flow_dir corners
  set spef $flow_dir/5_3_eco_$round.spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -exit -no_init -threads [ord::thread_count] \
    $::flow_scripts/extract.tcl > $flow_dir/5_3_eco_extract_$round.log 2>@1
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc report_round {label} {
  report_corner_timing $label
  set slow [slow_clock_pins $::clock_slew_limit]
  set worst [expr {[llength $slow] ? [lindex $slow 0 1] : 0.0}]
  puts [format "CLOCK %s, %d clock sinks over %.0f ps at SS, worst %.1f ps" $label [llength $slow] \
    $::clock_slew_limit $worst]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "ELECTRICAL $label, $slews max slew and $caps max capacitance violations"
  return [list $worst $slews $caps]
}

proc drc_count {report} {
  set handle [open $report]
  set count [regexp -all -line {violation type} [read $handle]]
  close $handle
  return $count
}
