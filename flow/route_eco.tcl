set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_clocked_stage 5_2_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]

# ROUTED ECO
# Timing, slew and clock pin slew are judged on parasitics extracted from the
# routed wires, at both corners, as in the final stage. Whatever misses gets a
# repair round: the new and resized cells are legalized with every other cell
# locked, and the block is routed again. At most two rounds. The clock tree is
# rebuilt in places in the first round only, so that the second repairs hold
# against the arrivals of the routed tree. The stage reports what is left and does not fail
# on it, since sign-off judges the result.
define_process_corner -ext_model_index 0 X

proc extract_round {round} {
  global flow_dir platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/5_3_eco_$round.spef
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/5_3_eco_$round.spef
  }
}

proc corner_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# Sinks of the clock nets over the clock slew target at SS: register, clock
# gate, buffer and SRAM clock pins alike. The nets are traced from the clock
# ports through buffers, inverters and the clock pins of clock gates.
set clock_slew_limit 55.0
proc clock_nets {} {
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet]]
  set found {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      set cell [$master getName]
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* $cell]} continue
      if {[string match ICG* $cell] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {![regexp {^(BUF|INV|HB|ICG)} $cell]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc slow_clock_pins {} {
  set found {}
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $::clock_slew_limit} {
        lappend found [list $iterm $slew]
      }
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# A slow clock net of four sinks or more is split in two across its longer
# side: the half farther from the driver gets a copy of the driver of its own,
# on the same inputs and placed beside it, so that both halves stay at the same
# depth of the tree. In the first routed layout the register file's leaf nets
# each served about ten flops spread over 25 x 45 um, since an entry's bits lie
# in 18 read trees, and wire, not drive, set their slew. A copy placed among its
# sinks instead took a long wire on its input, which made arrivals up to 80 ps
# late and broke hold by 63 ps.
set clock_splits 0
proc split_clock_net {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {^(ICG|BUF)x} [$master getName]]} {
    return ""
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] < 4} {
    return ""
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  lassign [$inst getLocation] dx dy
  set driver_at [expr {$axis == 1 ? $dx : $dy}]
  set low_at [lindex $low [expr {$half / 2}] $axis]
  set high_at [lindex $high [expr {[llength $high] / 2}] $axis]
  set moved [expr {abs($high_at - $driver_at) > abs($low_at - $driver_at) ? $high : $low}]

  set name clk_split_[incr ::clock_splits]
  set copy [odb::dbInst_create [ord::get_db_block] $master $name]
  set copy_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $copy_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach sink $moved {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $copy_net
  }
  $copy setLocation $dx $dy
  $copy setPlacementStatus PLACED
  set ::new_clock_net [$copy_net getName]
  return "[$inst getName] copied as $name for [llength $moved] of [llength $sinks] sinks"
}

# A slow net straight from a clock port gets a BUFx12 beside the pin, since the
# SDC drives the port with a BUFx2 and the tree's root buffer can stand far away.
proc buffer_port_net {net} {
  set bterms [$net getBTerms]
  if {![llength $bterms]} {
    return ""
  }
  set block [ord::get_db_block]
  set port [[lindex $bterms 0] getName]
  set name clk_port_buffer_$port
  if {[$block findInst $name] ne "NULL"} {
    return ""
  }
  set buffer [odb::dbInst_create $block [$::db findMaster BUFx12_ASAP7_75t_L] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  $buffered setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [lindex [[lindex [[lindex $bterms 0] getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 4000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set ::new_clock_net [$buffered getName]
  return "$name at the pin of $port"
}

# The driver of a slow clock net goes one size up: a clock gate up to
# ICGx8DC, a buffer up to BUFx16f.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set buffer_sizes {BUFx4 BUFx8 BUFx12 BUFx12f BUFx16f}
proc upsize_clock_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^((?:ICG|BUF)x\w+?)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    return ""
  }
  set sizes [expr {[string match ICG* $size] ? $::gate_sizes : $::buffer_sizes}]
  set index [lsearch $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  set bigger [$::db findMaster [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
  if {$bigger eq "NULL"} {
    return ""
  }
  $inst swapMaster $bigger
  return "[$inst getName] $master -> [$bigger getName]"
}

# The place and master of every cell, to count what a round changed.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc report_round {label} {
  report_corner_timing $label
  set slow [slow_clock_pins]
  set worst [expr {[llength $slow] ? [lindex $slow 0 1] : 0.0}]
  puts [format "CLOCK %s, %d clock sinks over %.0f ps at SS, worst %.1f ps" $label [llength $slow] \
    $::clock_slew_limit $worst]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "ELECTRICAL $label, $slews max slew and $caps max capacitance violations"
  return [list $worst $slews $caps]
}

# PORT REGISTER SKEW
# The port budgets count from the mean arrival of clk at SS, and sign-off holds
# every port register within 50 ps of it. The estimate at the clock ECO stage
# ran up to 26 ps short of the extracted arrival on a gated branch: solver lane
# 0's multiply gate hung on a leaf buffer under a delay buffer, and two of its
# port registers reached +51.7 ps once routed. A clock gate with a port
# register more than 45 ps late is therefore moved one level up its tree, to
# the net that feeds its driving buffer, where that buffer's delay is less than
# twice the lateness, so that the gate's registers come no more early than they
# were late. Its registers' hold is repaired in the same round.
proc late_port_gates {} {
  set arrivals [dict get [clock_arrivals clk] slow]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set gates {}
  set over 0
  foreach pin [port_register_clock_pins] {
    if {![dict exists $arrivals $pin]} continue
    set offset [expr {[dict get $arrivals $pin] - $mean}]
    if {abs($offset) <= 45} continue
    incr over
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    set gate ""
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
        break
      }
      if {![regexp {^BUF} [[$inst getMaster] getName]]} break
      set net [[$inst findITerm A] getNet]
    }
    puts [format "PORT SKEW %s at %+.1f ps from the mean, clock gate %s" $pin $offset \
      [expr {$gate eq "" ? "none" : [$gate getName]}]]
    if {$gate ne "" && $offset > 0} {
      set name [$gate getName]
      if {![dict exists $gates $name] || [lindex [dict get $gates $name] 1] < $offset} {
        dict set gates $name [list $gate $offset]
      }
    }
  }
  return [list $over [dict values $gates]]
}

proc raise_gate {gate offset} {
  set clock_pin [$gate findITerm CLK]
  set driver [net_driver [$clock_pin getNet]]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  set delay [expr {[slow_arrival [$driver getName]] - [slow_arrival [[$buffer findITerm A] getName]]}]
  if {$delay >= 2 * $offset} {
    return ""
  }
  $clock_pin disconnect
  $clock_pin connect $input
  return [format "moved above %s (%.1f ps)" [$buffer getName] $delay]
}

proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow } [$path tag]]} {
      set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
    }
  }
  $paths finish
  return $latest
}

set routed $flow_dir/5_2_route.odb
for {set round 1} {$round <= 2} {incr round} {
  extract_round $round
  lassign [report_round "routed ECO round $round, extracted"] clock_slew slews caps
  set setup [corner_slack slow max]
  set hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
  lassign [late_port_gates] port_over late_gates
  puts "PORT SKEW routed ECO round $round, extracted, $port_over port registers over 45 ps from the clk mean at SS"
  if {$setup >= 0 && $hold >= 0 && $clock_slew <= ($round > 1 ? 60 : $clock_slew_limit) && !$slews && !$caps
      && ![llength $late_gates]} {
    puts "ECO round $round: nothing to repair"
    break
  }
  set cells_before [snapshot]

  global_route -start_incremental

  # CLOCK PIN SLEW
  # Each net is changed once, and the nets that a change makes are left alone,
  # since their slews are not known yet. The second round only upsizes the
  # drivers of nets still over 60 ps, which moves their arrivals by a few ps
  # ahead of its hold repair.
  set resized {}
  foreach entry [slow_clock_pins] {
    lassign $entry iterm slew
    if {$round > 1 && $slew <= 60} continue
    set net [$iterm getNet]
    if {[dict exists $resized [$net getName]]} continue
    dict set resized [$net getName] 1
    set ::new_clock_net ""
    set change ""
    if {$round == 1} {
      set change [buffer_port_net $net]
      if {$change eq ""} {
        set change [split_clock_net $net]
      }
    }
    if {$change eq ""} {
      set change [upsize_clock_driver $net]
    }
    if {$::new_clock_net ne ""} {
      dict set resized $::new_clock_net 1
    }
    if {$change ne ""} {
      puts [format "ECO clock pin %s at %.1f ps: %s" [$iterm getName] $slew $change]
    }
  }

  foreach entry $late_gates {
    lassign $entry gate offset
    set change [raise_gate $gate $offset]
    puts [format "ECO clock gate %s, port register %+.1f ps late: %s" [$gate getName] $offset \
      [expr {$change eq "" ? "left, no buffer above it to skip" : $change}]]
  }

  # SLEW, CAPACITANCE, SETUP, HOLD
  # The nets that repair buffers are routed again afterwards, and a margin of
  # 10% left 19 register-file select pins over the limit at SS once extracted.
  repair_design -slew_margin 25 -cap_margin 20
  repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
  # A hold margin of 5 ps left -6.0 ps at FF on 8 scan inputs once the
  # repaired block was routed again, so it is 10 ps, as at global route.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  global_connect

  # LEGALIZE NEW AND RESIZED CELLS ONLY
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  join_fence
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES
  # The router, given a routed block with new guides, routed every net again
  # over the old wires and stopped at 776,608 violations. Every signal wire is
  # therefore removed and the block is routed again from its guides, which the
  # incremental global route keeps for the nets that did not change. Keeping
  # the wires of the nets that the round did not touch gave 638,202 violations
  # in the first iteration (400 nets to route), since the extraction of the
  # round has already dropped the router's patches from every wire in memory.
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr changed_cells
    }
  }
  puts "ECO round $round: $changed_cells new, moved or resized cells"
  global_route -end_incremental -congestion_report_file $flow_dir/5_3_eco_congestion_$round.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The second round's route once stalled at 119 violations after 15
  # iterations of about 14 minutes each. It has 24 iterations; if it does not
  # end clean, the first round's routed database, which did, is kept.
  detailed_route -output_drc $flow_dir/5_3_eco_drc_$round.rpt \
    -droute_end_iter [expr {$round == 1 ? 64 : 24}] -verbose 1
  set report [open $flow_dir/5_3_eco_drc_$round.rpt]
  set violations [regexp -all -line {violation type} [read $report]]
  close $report
  if {$violations && $round > 1} {
    puts "ECO round $round: the route ended with $violations violations, so the routed database of round [expr {$round - 1}] is kept and the reports below are left out"
    set kept_previous 1
    break
  }

  # Extraction drops the router's patches from the database in memory, so the
  # routed database is written before the next extraction and is the one kept.
  write_db $flow_dir/5_3_eco_routed.odb
  set routed $flow_dir/5_3_eco_routed.odb
}

if {![info exists kept_previous]} {
  if {$round > 2} {
    extract_round final
    report_round "routed ECO after round 2, extracted"
  }

  # ANTENNAS
  check_antennas -report_file $flow_dir/5_3_antennas.rpt

  # REPORTS
  report_clock_arrivals {clk hclk} [port_register_clock_pins]
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

file copy -force $routed $flow_dir/5_3_eco.odb.tmp
file rename -force $flow_dir/5_3_eco.odb.tmp $flow_dir/5_3_eco.odb
