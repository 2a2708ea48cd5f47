set corners {slow fast}
source [file join [file dirname [info script]] .. flow setup.tcl]

set ::clock_tree_built 1
read_db $::env(ECO_START)
read_strict_sdc constraints/flow.sdc
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set db [ord::get_db]
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# RELEASED LAYOUT
# Every cell of the start database with its master, place and status, and
# the fill cells apart, since they come out and go back around the new cells.
set start_cells {}
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    continue
  }
  dict set start_cells [$inst getName] [list $master [$inst getLocation] [$inst getPlacementStatus]]
}
puts "ECO start: [dict size $start_cells] cells, [llength $fillers] fill cells taken out"

global_route -start_incremental

# FUNCTIONAL PATCH
# The edit list names each input by the released cell or port that drives the
# same value, and each new net by its own name.
set touched {}
set new_cells {}
set released_nets {}

# The layout keeps the brackets of bus bits escaped in flattened names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  set first [db_name $first]
  switch $kind {
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "no cell $first in the released layout"
      }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} {
        error "no net on $first/$second"
      }
    }
    port {
      set net [[$block findBTerm $first] getNet]
    }
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
    }
    default {
      error "unknown reference $reference"
    }
  }
  dict set ::touched [$net getName] 1
  return $net
}

proc eco_cell {name master connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell [db_name $name]]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend ::new_cells $inst
}

# A new register is the scan twin of its synthesized flop, clocked from the
# leaf net of a released register on the same clock, and starts beside it.
proc eco_register {name master sibling data output} {
  set block [ord::get_db_block]
  set name [db_name $name]
  set inst [odb::dbInst_create $block [$::db findMaster $master] $name]
  set neighbour [$block findInst [db_name $sibling]]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm D] connect [eco_net $data]
  [$inst findITerm QN] connect [eco_net [list new $output]]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict set ::anchor $name [db_name $sibling]
  lappend ::new_cells $inst
}

proc eco_reconnect {name pin reference} {
  set iterm [[[ord::get_db_block] findInst [db_name $name]] findITerm $pin]
  dict set ::touched [[$iterm getNet] getName] 1
  lappend ::released_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_net $reference]
}

source $::env(ECO_EDITS)
global_connect

# DEAD LOGIC
# A reconnected pin can leave its old net without loads. The cells that then
# drive nothing are removed, back through their inputs, and nothing else.
set removed {}
set frontier $released_nets
while {[llength $frontier]} {
  set net [$block findNet [lindex $frontier 0]]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength [$net getITerms]] != [llength $drivers] || [llength $drivers] != 1} continue
  set inst [lindex $drivers 0]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(TAPCELL|ICG|TIE)} [$master getName]]} continue
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
  if {[llength $outputs] != 1} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      dict set touched [$input getName] 1
      lappend frontier [$input getName]
    }
  }
  lappend removed [$inst getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}
puts "ECO patch: [llength $new_cells] cells added, [llength $removed] released cells left without loads removed"
foreach name $removed {
  puts "ECO removed $name"
}

# PLACEMENT
# Each new cell starts at the mean place of the placed cells on its nets, a
# new register at its clock neighbour. Three passes let cells that only meet
# other new cells follow them. Every released cell is locked, so that
# legalization moves only the new ones.
proc mean_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] in {SE SI}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[dict exists $anchor $name]} {
      set place [[$block findInst [dict get $anchor $name]] getLocation]
      set data [mean_place $inst]
      if {[llength $data]} {
        set place [list [expr {([lindex $place 0] + [lindex $data 0]) / 2}] [expr {([lindex $place 1] + [lindex $data 1]) / 2}]]
      }
    } else {
      set place [mean_place $inst]
    }
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# SCAN
# Each new register goes into a clk chain of the fewest registers, between the
# two neighbours in it that it lengthens least, so that the chains stay within
# one or two registers of each other.
# A link of a chain can pass through hold buffers, so the search for the
# next SI follows buffers and delay cells.
proc next_in_chain {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_from {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set chain {}
  while {[set next [next_in_chain $net]] ne ""} {
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  return $chain
}

set chains {}
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
  set chain [chain_from scan_in\[$index\]]
  if {[clock_port [lindex $chain 0]] eq "clk"} {
    dict set chains $index $chain
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach inst $new_cells {
  if {![is_scan_flop $inst]} continue
  set shortest [tcl::mathfunc::min {*}[lmap {index chain} $chains {llength $chain}]]
  set best ""
  dict for {index chain} $chains {
    if {[llength $chain] != $shortest} continue
    for {set position 1} {$position < [llength $chain]} {incr position} {
      set before [lindex $chain [expr {$position - 1}]]
      set after [lindex $chain $position]
      set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position]
      }
    }
  }
  lassign $best cost index position
  set chain [dict get $chains $index]
  set before [lindex $chain [expr {$position - 1}]]
  set after [lindex $chain $position]
  set link [[$after findITerm SI] getNet]
  [$inst findITerm SI] connect $link
  set after_si [$after findITerm SI]
  $after_si disconnect
  $after_si connect [[$inst findITerm QN] getNet]
  dict set touched [$link getName] 1
  dict set chains $index [linsert $chain $position $inst]
  puts [format "SCAN %s into chain %d between %s and %s, %.1f um longer" [$inst getName] $index \
    [$before getName] [$after getName] [expr {$cost / 1000.0}]]
}
puts "SCAN clk chains of [join [lsort -integer -unique [lmap {index chain} $chains {llength $chain}]] {, }] registers"

# GUIDES OF THE TOUCHED NETS
# Only nets whose pins changed lose their wires. Global routing gives them new
# guides and keeps every other net's, and its estimates time the repair.
proc destroy_touched_wires {} {
  global block touched
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_touched_wires
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/eco_congestion.rpt

# PARASITICS
# The released nets keep the parasitics extracted from the released layout,
# and the touched nets take global-route estimates in their place.
proc read_released_parasitics {} {
  global block touched flow_dir corners
  estimate_parasitics -global_routing
  set input [open $::env(ECO_START_SPEF)]
  set output [open $flow_dir/eco_released.spef w]
  set dropped {}
  set skip 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [dict exists $touched $name]} {
      dict set dropped *$index 1
    } elseif {[string match {\*D_NET *} $line]} {
      set skip [dict exists $dropped [lindex $line 1]]
    }
    if {!$skip} {
      puts $output $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $input
  close $output
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/eco_released.spef
  }
  puts "ECO parasitics: [dict size $dropped] touched nets estimated, the rest as extracted"
}
read_released_parasitics
report_corner_timing "ECO patch, released nets extracted, touched nets estimated"
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 10 -format end

# REPAIR OF THE TOUCHED PATHS
# Every untouched net is dont_touch, so that repair buffers only what the
# patch made or reconnected. The hold margin is the flow's.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_connect
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_cells $inst
  } elseif {[dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
destroy_touched_wires
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/eco_congestion_repair.rpt
read_released_parasitics
report_corner_timing "ECO repair, released nets extracted, touched nets estimated"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "ECO repair: [llength $new_cells] cells added in all, [dict size $touched] nets to route"

# DETAILED ROUTE
# Nets that kept their wires stay as they are, and the router routes the rest.
detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow_dir/eco_antennas.rpt
write_db $flow_dir/eco_routed.odb

# FILL
# The released fill cells go back where no new cell stands, under their own
# names. Each one that a new cell covers leaves the rest of its sites to new
# fill of its threshold voltage. The detailed placer's own fill step cannot
# serve here, since it takes fill already placed for free sites.
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set dropped {}
set added_fill 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set cell [$db findMaster $master]
  set x_end [expr {$x + [$cell getWidth]}]
  set y_end [expr {$y + [$cell getHeight]}]
  set covers {}
  foreach box $new_boxes {
    lassign $box left bottom right top
    if {$x < $right && $left < $x_end && $y < $top && $bottom < $y_end} {
      lappend covers [list $left $right]
    }
  }
  if {![llength $covers]} {
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  lappend dropped $name

  # Free stretches of the covered fill cell, filled from the left.
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  set wide [$db findMaster FILLER_ASAP7_75t_$vt]
  set narrow [$db findMaster FILLERxp5_ASAP7_75t_$vt]
  set position $x
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover left right
    lappend stretches [list $position [expr {min($left, $x_end)}]]
    set position [expr {max($position, $right)}]
  }
  lappend stretches [list $position $x_end]
  foreach stretch $stretches {
    lassign $stretch from to
    while {$from < $to} {
      set piece [expr {$to - $from >= [$wide getWidth] ? $wide : $narrow}]
      set inst [odb::dbInst_create $block $piece ECO_FILLER_[incr added_fill]]
      $inst setOrient $orient
      $inst setLocation $from $y
      $inst setPlacementStatus PLACED
      set from [expr {$from + [$piece getWidth]}]
    }
  }
  unset stretches
}
global_connect
check_placement -verbose
puts "FILL $restored released fill cells kept, [llength $dropped] under new cells removed, $added_fill added around them"

# SHORT WIRE ENDS
source [file join [file dirname [info script]] .. flow wire_ends.tcl]

# DATABASE AND HAND-OFF VIEWS
save_stage final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_L] $flow_dir/final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/final.lef

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/final.spef
}
write_sdc -no_timestamp $flow_dir/final.sdc

# REPORTS
report_corner_timing "ECO final"
report_clock_arrivals {clk hclk} [port_register_clock_pins]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach inst $new_cells {
  puts [format "ECO cell %s %s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
