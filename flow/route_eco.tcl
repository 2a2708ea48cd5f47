set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set flow_scripts [file dirname [info script]]
load_clocked_stage 5_2_route.odb
# The layers and reserves of the global route stage, so that the incremental
# global routes below give new guides on the same capacities.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25

set block [ord::get_db_block]
set db [ord::get_db]

# ROUTED ECO
# Timing, slew and clock pin slew are judged on parasitics extracted from the
# routed wires, at both corners, as in the final stage. Whatever misses gets a
# repair round: the new and resized cells are legalized with every other cell
# locked, and the block is routed again, in full where the round changed a
# clock net and otherwise only its touched nets (see WIRES). At most two
# rounds. Each round repairs hold after its changes to the clock tree, against
# the arrivals that those changes estimate. The stage reports what is left and
# does not fail on it, since sign-off judges the result.
proc corner_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set clock_split_prefix clk_split_
set clock_slew_limit 55.0

# The place and master of every cell, to count what a round changed.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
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
# The other way round, capture rail 0's gate, which the clock ECO stage had
# left without delay buffers on its estimate, brought its 128 sample registers
# 47.7 to 51.8 ps ahead of the mean once routed, in the fourth run with the
# low-drive cells. A clock gate with a port register more than 45 ps early,
# and none less than 20 ps early, gets one BUFx4 delay buffer in front of its
# clock pin, about 22 ps at SS, as in the clock ECO stage.
proc late_port_gates {} {
  set arrivals [dict get [clock_arrivals clk] slow]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set gates {}
  set early {}
  set over 0
  foreach pin [port_register_clock_pins] {
    if {![dict exists $arrivals $pin]} continue
    set offset [expr {[dict get $arrivals $pin] - $mean}]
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
    if {$gate ne ""} {
      set name [$gate getName]
      if {[dict exists $early $name]} {
        lassign [dict get $early $name] - least most
        dict set early $name [list $gate [expr {max($least, $offset)}] [expr {min($most, $offset)}]]
      } else {
        dict set early $name [list $gate $offset $offset]
      }
    }
    if {abs($offset) <= 45} continue
    incr over
    puts [format "PORT SKEW %s at %+.1f ps from the mean, clock gate %s" $pin $offset \
      [expr {$gate eq "" ? "none" : [$gate getName]}]]
    if {$gate ne "" && $offset > 0} {
      set name [$gate getName]
      if {![dict exists $gates $name] || [lindex [dict get $gates $name] 1] < $offset} {
        dict set gates $name [list $gate $offset]
      }
    }
  }
  set early_gates {}
  dict for {name entry} $early {
    lassign $entry gate least most
    if {$most < -45 && $least < -20} {
      lappend early_gates [list $gate $most $least]
    }
  }
  return [list $over [dict values $gates] $early_gates]
}

proc delay_gate {gate} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set name clk_gate_delay_eco_[incr ::gate_delays]
  set buffer [odb::dbInst_create $block [$::db findMaster BUFx4_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return "delay buffer $name in front of its clock pin"
}
set gate_delays 0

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

# The pins of every signal net, to find the nets that a round reconnected.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}


set routed $flow_dir/5_2_route.odb
for {set round 1} {$round <= 2} {incr round} {
  extract_round $round $routed
  lassign [report_round "routed ECO round $round, extracted"] clock_slew slews caps
  set setup [corner_slack slow max]
  set hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
  lassign [late_port_gates] port_over late_gates early_gates
  puts "PORT SKEW routed ECO round $round, extracted, $port_over port registers over 45 ps from the clk mean at SS"
  if {$setup >= 0 && $hold >= 0 && $clock_slew <= ($round > 1 ? 60 : $clock_slew_limit) && !$slews && !$caps
      && ![llength $late_gates] && ![llength $early_gates]} {
    puts "ECO round $round: nothing to repair"
    break
  }
  set cells_before [snapshot]
  set nets_before [net_pins]

  global_route -start_incremental

  # CLOCK PIN SLEW
  # Both rounds split slow nets over 55 ps at SS (clock_nets.tcl), ahead of
  # the round's hold repair. A net's sinks can stand far apart in the packed
  # solver fence, where its wire, not its driver, sets the slew: in the
  # release run of 1.3, where the second round only upsized drivers, the
  # clock-tree stage's net from clk_copy_12 still had three leaf copies 20 um
  # east of the driver and one 15 um west of it after the first round's split,
  # routed with a detour through the fence, and read 80.6 ps at SS after the
  # driver went from BUFx12 to BUFx12f. Split again in the second round, from
  # the same detailed route, no clock sink was over 55 ps, and setup was +5.2
  # ps at SS and hold +5.2 ps at FF (run record "Release run of 1.3"). The
  # second round's limit was 60 ps once, but the block's route after the round
  # moves slews by several ps, so both rounds repair from 55 ps.
  repair_clock_slew $clock_slew_limit 1 ECO

  foreach entry $early_gates {
    lassign $entry gate most least
    puts [format "ECO clock gate %s, port registers %+.1f to %+.1f ps early: %s" [$gate getName] $most $least \
      [delay_gate $gate]]
  }

  foreach entry $late_gates {
    lassign $entry gate offset
    set change [raise_gate $gate $offset]
    puts [format "ECO clock gate %s, port register %+.1f ps late: %s" [$gate getName] $offset \
      [expr {$change eq "" ? "left, no buffer above it to skip" : $change}]]
  }

  # SLEW, CAPACITANCE, SETUP, HOLD
  # The margins were 25% of the slew limit and 10 ps of hold. On the fourth
  # low-drive run they put in 167 slew buffers for the 15 nets over the limit
  # and 96 hold buffers for the one endpoint under 0 ps, all in or near the
  # solver fence, and the block's route after the round stopped at 251
  # violations after 14 iterations. With 10% and 5 ps the round put in 4 slew
  # buffers and 44 hold buffers, and the route ended clean in 22 iterations;
  # the next extraction found 30 nets over the slew limit and -1.3 ps of hold
  # at FF, which the second round repairs (run record "The routed ECO on the
  # low-drive layout").
  repair_design -slew_margin 10 -cap_margin 20
  repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
  pad_scan_links 5
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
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
  # The nets whose pins changed, moved or were resized are the touched nets.
  # Routed between the wires that stay, touched nets in the solver fence
  # detour: after a first round of 10 clock-net splits and 167 slew buffers,
  # lane 0's multiply root net went from 25.8 to 46.1 fF with four sinks
  # instead of six, a buffer input reached 311 ps of slew, and setup fell from
  # -8.6 to -261.8 ps at SS (fourth low-drive run). A round that changed a
  # clock net therefore removes every signal wire and routes the block again
  # from its guides, as the detailed route stage does. A round that changed
  # no clock net routes only the touched nets; the extractions run in sessions
  # of their own, which leaves the router's patches on the kept wires. Should
  # that route not end clean, the block is routed again in full.
  set changed_cells 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set clock_touched 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr clock_touched
    }
  }
  if {$clock_touched} {
    puts "ECO round $round: $changed_cells new, moved or resized cells, [dict size $touched] nets touched, $clock_touched of them clock nets, so every signal net is routed again"
    global_route -end_incremental -congestion_report_file $flow_dir/5_3_eco_congestion_$round.rpt
    set failed 1
    set message "not tried"
  } else {
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO round $round: $changed_cells new, moved or resized cells, [dict size $touched] nets routed again"
    # Global routing gives only the touched nets new guides. Without
    # -allow_congestion its incremental mode meets overflow on a gcell edge by
    # ripping up every net across that edge, and drops their wires as well:
    # after a slew repair in the register file 3,398 untouched nets lost their
    # wires (58,456 nets with wires before, 55,058 after) and the route reached
    # 90,159 violations after its first iteration. With the flag the wires
    # stay (58,456 after) and 101 nets get new guides; the detailed router
    # resolves the overflow that the touched nets leave.
    global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/5_3_eco_congestion_$round.rpt
    set failed [catch {detailed_route -output_drc $flow_dir/5_3_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1} message]
  }
  set violations [expr {$failed ? -1 : [drc_count $flow_dir/5_3_eco_drc_$round.rpt]}]
  if {$violations} {
    if {!$clock_touched} {
      puts "ECO round $round: the route of the touched nets ended with [expr {$failed ? "an error: $message" : "$violations violations"}], so every signal net is routed again"
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $flow_dir/5_3_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
    set violations [drc_count $flow_dir/5_3_eco_drc_$round.rpt]
  }
  if {$violations && $round > 1} {
    puts "ECO round $round: the route ended with $violations violations, so the routed database of round [expr {$round - 1}] is kept and the reports below are left out"
    set kept_previous 1
    break
  }

  write_db $flow_dir/5_3_eco_routed.odb
  set routed $flow_dir/5_3_eco_routed.odb
}

if {![info exists kept_previous] && $round > 2} {
  extract_round final $routed
  report_round "routed ECO after round 2, extracted"
}

if {![info exists kept_previous]} {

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
