set corners {slow fast}
source [file join [file dirname [info script]] .. setup.tcl]
load_clocked_stage $::env(STAGE_ODB)

# PARASITICS
# Global-route estimates, or a SPEF read at both corners.
if {$::env(SPEF) eq ""} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3-M7 0.25
  global_route
  estimate_parasitics -global_routing
} else {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
}
report_corner_timing "endpoint slack"

# WORST SLACK OF EACH REGISTER AND MACRO DATA PIN
# SIDE is slack_min (hold) or slack_max (setup).
set out [open $::env(OUT) w]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin $::env(SIDE)]
  if {$slack eq "INF" || $slack eq ""} continue
  puts $out "[get_full_name $pin]\t$slack"
}
close $out
