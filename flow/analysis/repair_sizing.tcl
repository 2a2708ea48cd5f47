set start [clock seconds]

# CELLS BEFORE REPAIR
# Read into a second database, since the session's own holds the final layout.
set base_odb [file normalize $::env(BASE_ODB)]
if {![file readable $base_odb]} {
  error "BASE_ODB: no file $base_odb"
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_odb
set before {}
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  dict set before [$inst getName] [list [$master getName] [expr {[$master getWidth] * [$master getHeight] / 1e6}]]
}
odb::dbDatabase_destroy $base_db
if {![dict size $before]} {
  error "no standard cells in $base_odb"
}

# FINAL LAYOUT AND TIMING
# Loaded as the timing checks load it: func SDC, propagated clocks, the SPEF.
set ::env(MODE) func
source [file join [file dirname [info script]] .. checks timing.tcl]
open_report repair_sizing
if {!$::clock_tree_built || ![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  error "repair sizing needs a final database with its tree and SPEF"
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]

# TT leakage of each instance, in W, from the sign-off power table, which
# writes names without the database's escapes.
set instances_file [input_file INSTANCES]
set leakage {}
set handle [open $instances_file]
gets $handle header
if {[lsearch -exact [split $header \t] leakage_w] != 4} {
  error "$instances_file: no leakage_w column where expected"
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  dict set leakage [lindex $fields 0] [lindex $fields 4]
}
close $handle

proc leakage_of {name} {
  set plain [string map {\\ {}} $name]
  if {![dict exists $::leakage $plain]} {
    error "$plain is missing from $::instances_file"
  }
  return [dict get $::leakage $plain]
}

# MASTER NAMES
# Function, drive and Vt of an ASAP7 name such as NAND2xp5_ASAP7_75t_L, with
# xp5 read as 0.5 and x1p5 as 1.5. The f and DC variants keep their function.
proc master_parts {name} {
  if {![regexp {^(.+?)x(\d+(?:p\d+)?|p\d+)([A-Za-z]*)_ASAP7_75t_(SL|L|R)$} $name -> function drive variant vt]} {
    return {}
  }
  set drive [string map {p .} $drive]
  if {[string index $drive 0] eq "."} {
    set drive 0$drive
  }
  return [list $function $drive $variant $vt]
}

proc change_of {old new} {
  set old_parts [master_parts $old]
  set new_parts [master_parts $new]
  if {![llength $old_parts] || ![llength $new_parts]} {
    return other
  }
  lassign $old_parts old_function old_drive old_variant old_vt
  lassign $new_parts new_function new_drive new_variant new_vt
  if {$old_function ne $new_function} {
    return other
  }
  set vt_change [expr {$old_vt eq $new_vt ? "" : " $old_vt to $new_vt"}]
  if {$new_drive > $old_drive} {
    return "upsized$vt_change"
  } elseif {$new_drive < $old_drive} {
    return "downsized$vt_change"
  } elseif {$vt_change ne ""} {
    return "Vt swap$vt_change"
  }
  return "variant"
}

# A repair cell from its name: the last part under a unit, the whole name at
# top, where tree buffers carry their net's name after a slash.
proc repair_prefix {name} {
  if {[regexp {^u_[^/]+/} $name]} {
    set name [lindex [split $name /] end]
  }
  if {[regexp {^([A-Za-z]+(?:_[A-Za-z]+)*?)_?\d} $name -> prefix]} {
    return $prefix
  }
  return other
}

# WORST SETUP SLACK THROUGH A CELL
# The worst of the slacks on its pins other than the clock, in ps, or "" when
# no constrained path passes the cell.
proc cell_slack {inst} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock] || [get_property $pin lib_pin_name] in {CLK GCLK}} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set bins {{< 0} 0 {0-10} 10 {10-30} 30 {30-60} 60 {60-100} 100 {100-200} 200 {> 200} inf}
proc slack_bin {slack} {
  if {$slack eq ""} {
    return unconstrained
  }
  foreach {label limit} $::bins {
    if {$limit eq "inf" || $slack < $limit} {
      return $label
    }
  }
}
set bin_labels [concat [dict keys $bins] unconstrained]

# Count and area under a key of a dictionary.
proc tally {dictionary key area} {
  upvar $dictionary counts
  lassign [expr {[dict exists $counts $key] ? [dict get $counts $key] : {0 0.0}}] count total
  dict set counts $key [list [incr count] [expr {$total + $area}]]
}

# COMPARE
set block [ord::get_db_block]
set changes {}
set added {}
set kept 0
set final_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  set name [$inst getName]
  set cell [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  dict set final_names $name 1
  if {![dict exists $before $name]} {
    tally added [repair_prefix $name] $area
    continue
  }
  lassign [dict get $before $name] old_cell old_area
  if {$old_cell eq $cell} {
    incr kept
    continue
  }
  lappend changes [list $name $old_cell $cell [change_of $old_cell $cell] [expr {$area - $old_area}] $area]
}
set removed 0
dict for {name entry} $before {
  if {![dict exists $final_names $name]} {
    incr removed
  }
}

note "Repair against $base_odb, on $odb at $corner, mode func: clocks $clocks, parasitics $parasitics."
note [format "Worst setup slack %.1f ps. Leakage at TT from %s." $worst $instances_file]
note ""
note [format "%d standard cells of the pre-repair netlist keep their master, %d changed it and %d were removed." \
  $kept [llength $changes] $removed]
note ""

# CHANGED MASTERS
set by_change {}
foreach change $changes {
  lassign $change name old_cell cell kind delta
  tally by_change $kind $delta
}
note "| Change | Cells | Area added (um2) |"
note "|---|---|---|"
foreach kind [lsort [dict keys $by_change]] {
  lassign [dict get $by_change $kind] count total
  note [format "| %s | %d | %.2f |" $kind $count $total]
}
note ""

set by_pair {}
foreach change $changes {
  lassign $change name old_cell cell kind delta
  tally by_pair "$old_cell | $cell" $delta
}
set pairs {}
dict for {pair entry} $by_pair {
  lappend pairs [list $pair {*}$entry]
}
note "The most frequent master changes:"
note ""
note "| Before repair | After | Cells | Area added (um2) |"
note "|---|---|---|---|"
foreach entry [lrange [lsort -decreasing -integer -index 1 $pairs] 0 14] {
  lassign $entry pair count area
  note [format "| %s | %d | %.2f |" $pair $count $area]
}
note ""

# CELLS ADDED BY REPAIR
note "| New cells by name | Cells | Area (um2) |"
note "|---|---|---|"
set added_cells 0
set added_area 0.0
foreach prefix [lsort [dict keys $added]] {
  lassign [dict get $added $prefix] count area
  note [format "| %s | %d | %.2f |" $prefix $count $area]
  incr added_cells $count
  set added_area [expr {$added_area + $area}]
}
note [format "| all | %d | %.2f |" $added_cells $added_area]
note ""

# UPSIZED AND SWAPPED CELLS BY SLACK
# Recoverable area is the difference to the pre-repair master, for cells whose
# worst slack is above 30 ps. A Vt swap keeps its footprint, so it recovers none.
set query_start [clock milliseconds]
foreach label $bin_labels {
  set table($label) {0 0.0 0.0 0.0 0 0}
}
set recoverable 0.0
set recoverable_cells 0
set unconstrained_area 0.0
foreach change $changes {
  lassign $change name old_cell cell kind delta area
  if {![regexp {^(upsized|Vt swap)} $kind]} continue
  set slack [cell_slack [get_cells $name]]
  set label [slack_bin $slack]
  set cell_leakage [leakage_of $name]
  lassign $table($label) count total_area area_delta watts upsized swapped
  incr count
  if {[string match upsized* $kind]} {
    incr upsized
  }
  if {[string match "* L to SL" $kind]} {
    incr swapped
  }
  set table($label) [list $count [expr {$total_area + $area}] [expr {$area_delta + $delta}] \
    [expr {$watts + $cell_leakage}] $upsized $swapped]
  if {$slack ne "" && $slack > 30} {
    set recoverable [expr {$recoverable + $delta}]
    incr recoverable_cells
  } elseif {$slack eq ""} {
    set unconstrained_area [expr {$unconstrained_area + $delta}]
  }
}
note "Upsized or Vt-swapped cells by their worst setup slack at $corner."
note ""
note "| Slack (ps) | Cells | Upsized | Swapped L to SL | Area (um2) | Added by repair (um2) | Leakage TT (uW) |"
note "|---|---|---|---|---|---|---|"
foreach label $bin_labels {
  lassign $table($label) count total_area area_delta watts upsized swapped
  note [format "| %s | %d | %d | %d | %.2f | %.2f | %.3f |" $label $count $upsized $swapped $total_area $area_delta \
    [expr {$watts * 1e6}]]
}
note ""
note [format "Returning the %d cells above 30 ps to their pre-repair masters would recover %.2f um2." \
  $recoverable_cells $recoverable]
note [format "The unconstrained cells would recover another %.2f um2." $unconstrained_area]
note ""

# SLVT CELLS BY SLACK
foreach label $bin_labels {
  set slvt($label) {0 0.0 0.0 0}
}
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master] || [flavour $master] ne "SLVT"} continue
  set name [$inst getName]
  set label [slack_bin [cell_slack [get_cells $name]]]
  lassign $slvt($label) count area watts earlier
  if {[dict exists $before $name] && [string match *_SL [lindex [dict get $before $name] 0]]} {
    incr earlier
  }
  set slvt($label) [list [incr count] [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}] \
    [expr {$watts + [leakage_of $name]}] $earlier]
  incr slvt_cells
}
note "Every SLVT cell by its worst setup slack at $corner, with those that were SLVT before repair."
note ""
note "| Slack (ps) | Cells | SLVT before repair | Area (um2) | Leakage TT (uW) |"
note "|---|---|---|---|---|"
set total_area 0.0
set total_watts 0.0
foreach label $bin_labels {
  lassign $slvt($label) count area watts earlier
  note [format "| %s | %d | %d | %.2f | %.3f |" $label $count $earlier $area [expr {$watts * 1e6}]]
  set total_area [expr {$total_area + $area}]
  set total_watts [expr {$total_watts + $watts}]
}
note [format "| all | %d | | %.2f | %.3f |" $slvt_cells $total_area [expr {$total_watts * 1e6}]]
note ""
note [format "Slack queries took %.1f s, the whole run %d s." \
  [expr {([clock milliseconds] - $query_start) / 1000.0}] [expr {[clock seconds] - $start}]]
close $::report_file
