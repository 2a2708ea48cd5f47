source [file join [file dirname [info script]] timing.tcl]
open_report port_skew_${mode}_$corner

set limits {clk 50.0 hclk 100.0}
set gap_limit 30.0

# CLOCK ARRIVAL AT EACH FLIP-FLOP
# At the active edge, midway between the early and the late arrival, in ps.
# Clock gates and macros are no sinks of the tree here, as for the SDC's mean.
proc arrival {pin} {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  set edge [expr {[regexp {^(SDFL|DFFL|DLL)} [$master getName]] ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set registers {}
dict for {pin role} $network {
  if {$role ne "register"} continue
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $names] != 1} {
    error "[get_full_name $pin] is clocked by '$names', not one clock"
  }
  dict set registers [get_full_name [get_cells -of_objects $pin]] [list $pin [lindex $names 0]]
}

# PORT REGISTERS
# The first register from each input and the last one to each output. rst_n
# enters the reset synchronizer under its own bound, and scan_en reaches every
# flip-flop, so neither is a port path here.
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|hclk|rst_n|scan_en)$} [get_name $port]]} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set name [get_full_name [get_cells -quiet -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set name [get_full_name [get_cells -quiet -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name 1
  }
}
if {![dict size $port_registers]} {
  error "no register on a port path"
}

note "Port registers of $odb at $corner, mode $mode: clocks $clocks, parasitics $parasitics."
note ""

if {!$::clock_tree_built} {
  if {$routed} {
    note "problem: the database is routed but has no clock tree"
    verdict FAIL "routed database without a clock tree, [dict size $port_registers] port registers"
  }
  note "With ideal clocks every register sees the same arrival, so the skew is zero by construction."
  verdict IDEAL "ideal clocks, no tree in the database yet: [dict size $port_registers] port registers found, skew not judged"
}

# INSERTION DELAY AND SKEW
foreach clock {clk hclk} {
  set times($clock) {}
}
dict for {name entry} $registers {
  lassign $entry pin clock
  set time [arrival $pin]
  dict set registers $name [list $pin $clock $time]
  lappend times($clock) $time
}
note "| Clock | Registers | Insertion min (ps) | Mean (ps) | Max (ps) | Port registers | Worst off the mean (ps) | Limit (ps) |"
note "|---|---|---|---|---|---|---|---|"
set failures {}
set summary {}
foreach clock {clk hclk} {
  if {![llength $times($clock)]} {
    error "no register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times($clock)] / [llength $times($clock)]}]
  set worst 0.0
  set worst_name ""
  set count 0
  dict for {name entry} $registers {
    lassign $entry pin register_clock time
    if {$register_clock ne $clock || ![dict exists $port_registers $name]} continue
    incr count
    set off [expr {$time - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
    if {abs($off) > [dict get $limits $clock]} {
      lappend failures [format "%s on %s is %+.1f ps off the mean" $name $clock $off]
    }
  }
  note [format "| %s | %d | %.1f | %.1f | %.1f | %d | %+.1f | %.0f |" $clock [llength $times($clock)] \
    [tcl::mathfunc::min {*}$times($clock)] $mean [tcl::mathfunc::max {*}$times($clock)] $count $worst \
    [dict get $limits $clock]]
  if {$worst_name ne ""} {
    note "worst $clock port register: $worst_name"
  }
  lappend summary [format "%s %+.1f ps (%.0f)" $clock $worst [dict get $limits $clock]]
}

# TREE GAP
# hclk and clk are timed together, and the crossings between them are planned
# with the two trees' mean arrivals at most 30 ps apart.
set means {}
foreach clock {clk hclk} {
  dict set means $clock [expr {[tcl::mathop::+ {*}$times($clock)] / [llength $times($clock)]}]
}
set gap [expr {[dict get $means hclk] - [dict get $means clk]}]
note ""
note [format "Tree gap: hclk mean %.1f ps, clk mean %.1f ps, hclk %+.1f ps from clk (at most %.0f either way)" \
  [dict get $means hclk] [dict get $means clk] $gap $gap_limit]
if {abs($gap) > $gap_limit} {
  lappend failures [format "the hclk tree is %+.1f ps from the clk tree, over %.0f ps" $gap $gap_limit]
}
lappend summary [format "tree gap %+.1f ps (%.0f)" $gap $gap_limit]
note ""
foreach failure [lrange $failures 0 19] {
  note "problem: $failure"
}
set text "[dict size $port_registers] port registers, worst off the mean [join $summary {, }]"
if {[llength $failures]} {
  verdict FAIL "[llength $failures] off the limit; $text"
}
verdict PASS $text
