source [file join [file dirname [info script]] timing.tcl]
open_report clock_slew_${mode}_$corner

set limit 60.0

# The slews are those of the network as built, also where the SDC keeps the
# clocks ideal.
set_propagated_clock [all_clocks]

# SLEW AT EVERY PIN OF THE TREE
# The larger of rise and fall, late, in ps.
set worst {}
set over {}
set counts {}
set over_counts {}
dict for {pin role} $network {
  if {$role eq "data"} {
    error "a clock reaches the data pin [get_full_name $pin]"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  dict incr counts $role
  if {![dict exists $worst $role] || $slew > [lindex [dict get $worst $role] 0]} {
    dict set worst $role [list $slew [get_full_name $pin]]
  }
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin] $role]
    dict incr over_counts $role
  }
}

note "Clock pins of $odb at $corner, mode $mode: clocks $clocks, parasitics $parasitics."
note ""
note [format "| Pins | Count | Over %.0f ps | Worst slew (ps) | Pin |" $limit]
note "|---|---|---|---|---|"
foreach role {buffer inverter gate logic register macro} {
  if {![dict exists $counts $role]} continue
  lassign [dict get $worst $role] slew name
  set count_over [expr {[dict exists $over_counts $role] ? [dict get $over_counts $role] : 0}]
  note [format "| %s | %d | %d | %.1f | %s |" $role [dict get $counts $role] $count_over $slew $name]
}
note ""
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  lassign $entry slew name role
  note [format "problem: %.1f ps at %s (%s)" $slew $name $role]
}

set worst_all [lindex [lsort -real -decreasing -index 0 [dict values $worst]] 0]
set text [format "%d clock pins, worst %.1f ps at %s (at most %.0f)" [dict size $network] [lindex $worst_all 0] \
  [lindex $worst_all 1] $limit]
if {!$::clock_tree_built} {
  append text ", no clock tree yet"
}
if {[llength $over]} {
  verdict FAIL "[llength $over] over the limit; $text"
}
verdict PASS $text
