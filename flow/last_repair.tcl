# LAST REPAIR
# Sourced by the last repair stage (flow/route_last.tcl), which runs it in a
# session of its own on the routed ECO's database. The block's route after the
# routed ECO's second round moves slews that nothing repairs afterwards: in
# the first release run of 1.3 it left 3 register-file select pins at 323.8 to
# 328.8 ps against the 320 ps slew limit and three tree pins of lane 0's round
# clock at 62.2 to 68.4 ps against 60 ps. The driver of each net with a pin
# over the slew limit, or with a clock pin over 55 ps at SS, becomes the next
# larger cell of the same function and threshold voltage. A signal net whose
# driver has no larger cell gets a buffer for its far sinks instead (SLEW
# BUFFER below). Every other cell stays where it is and every other wire is
# kept; the new and resized cells are legalized with the rest locked, and only
# their nets are routed again, between the kept wires. The caller keeps the
# database from before the repair when that route does not end clean.

# The nets with a pin over its slew limit at any corner, from OpenSTA's report.
proc slew_violator_nets {} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# The next larger cell of the same family (the name before its drive, as BUF
# in BUFx12f or SDFH in SDFHx1) and threshold voltage, by width, or "". The
# flow's excluded cells stay excluded, unless the cell is of an excluded
# family already, as the scan flops and clock gates that the flow places.
proc next_larger_cell {inst} {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]\w*)_ASAP7_75t_(\w+)$} [$master getName] -> family drive vt]} {
    return ""
  }
  set excluded_family 0
  foreach pattern $::dont_use {
    if {[string match $pattern [$master getName]]} {
      set excluded_family 1
    }
  }
  set best ""
  set best_width inf
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]\w*)_ASAP7_75t_(\w+)$} $name -> other_family other_drive other_vt]} continue
      if {$other_family ne $family || $other_vt ne $vt} continue
      set excluded 0
      foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
          set excluded 1
        }
      }
      if {$excluded && !$excluded_family} continue
      set width [$other getWidth]
      if {$width > [$master getWidth] && $width < $best_width} {
        set best $name
        set best_width $width
      }
    }
  }
  return $best
}

# SLEW BUFFER
# A scan_en branch in the solver fence ran 72 clock-gate SE pins along a 47 um
# column from one BUFx24, the largest buffer, and its wire, not its driver,
# set the slew: 33.7 ps at the driver and 330.4 ps at the far end, in the
# trial of the routed ECO that split clock nets in both rounds, from the
# release run of 1.3's detailed route. Such a net's sinks fall into two groups
# by where they stand (sink_groups in clock_nets.tcl), and the group farther
# from the driver gets a buffer of its own, driven from the net: a cell of the
# driver's master where that is a buffer, otherwise a BUFx12f of its threshold
# voltage. The buffer stands on the line from the driver to the group's
# centre, where the longer of its input distance and its farthest output
# distance is least, so that both nets span about half the wire. Returns a
# description, or "" where the net has fewer than four sinks.
set slew_buffers 0
proc buffer_far_sinks {net} {
  set block [ord::get_db_block]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] < 4 || [llength [$net getBTerms]]} {
    return ""
  }
  set split [sink_groups $sinks]
  if {$split eq ""} {
    return ""
  }
  lassign $split groups centres
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)}}]
  set k [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
  set moved [lindex $groups $k]
  lassign [lindex $centres $k] cx cy
  set best_cost inf
  for {set step 0} {$step <= 20} {incr step} {
    set px [expr {$dx + $step / 20.0 * ($cx - $dx)}]
    set py [expr {$dy + $step / 20.0 * ($cy - $dy)}]
    set cost [expr {abs($px - $dx) + abs($py - $dy)}]
    foreach sink $moved {
      set cost [expr {max($cost, abs($px - [lindex $sink 1]) + abs($py - [lindex $sink 2]))}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set at [list $px $py]
    }
  }
  set master [$inst getMaster]
  if {![regexp {^BUFx} [$master getName]]} {
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      return ""
    }
  }
  set name last_slew_buffer_[incr ::slew_buffers]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach sink $moved {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign $at px py
  set x [expr {round($px - [$master getWidth] / 2.0)}]
  set y [expr {round($py - [$master getHeight] / 2.0)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [format "%s (%s) on %s: %s for %d of %d sinks at (%.1f, %.1f), longest wire distance %.1f um" \
    [$inst getName] [[$inst getMaster] getName] [$net getName] $name [llength $moved] [llength $sinks] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_cost / 1000.0}]]
}

# Resizes the drivers, or buffers a signal net's far sinks where its driver
# has no larger cell; returns the names of the resized and new cells.
proc last_repair_resize {clock_limit} {
  set block [ord::get_db_block]
  set nets [slew_violator_nets]
  foreach entry [slow_clock_pins $clock_limit] {
    lappend nets [[[lindex $entry 0] getNet] getName]
  }
  set changed {}
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      puts "LAST REPAIR net $name not found in the database"
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $changed [$inst getName]]} continue
    set bigger [next_larger_cell $inst]
    if {$bigger eq ""} {
      set change ""
      if {[$net getSigType] ne "CLOCK"} {
        set change [buffer_far_sinks $net]
      }
      if {$change eq ""} {
        puts "LAST REPAIR [$inst getName] ([[$inst getMaster] getName]) on [$net getName]: no larger cell"
      } else {
        puts "LAST REPAIR $change"
        dict set changed last_slew_buffer_$::slew_buffers 1
      }
      continue
    }
    puts "LAST REPAIR [$inst getName] on [$net getName]: [[$inst getMaster] getName] -> $bigger"
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
    dict set changed [$inst getName] 1
  }
  return [dict keys $changed]
}

# DETAILED ROUTE OF THE REPAIR
# In the release run of 1.3 the route of the resized clock driver's nets
# stopped with DRT-1231 at a neighbour's pin that it had not touched
# (u_solver/u_regfile/gen_entry[6].value[2]$_DFF_P_/SE had no access point).
# The router's log is read as it runs; on DRT-1231 the wire of the named pin's
# net is removed as well and the route is tried again, up to three times.
# Returns the number of violations, or -1 when the route stopped.
proc route_repair {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [drc_count $report]
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt == 4 || ![llength $pins]} {
      puts "LAST REPAIR the route stopped: $message"
      return -1
    }
    foreach {- pin_name} $pins {
      set split_at [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split_at - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} [string range $pin_name 0 [expr {$split_at - 1}]]]]
      }
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "LAST REPAIR the route stopped at $pin_name, which is not a pin of the database"
        return -1
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "LAST REPAIR the route stopped, as $pin_name had no access point: the wire of [$net getName] is removed as well and the route is tried again"
    }
  }
}

# One last repair on the routed database ROUTED, whose extraction is loaded.
# Returns the database to keep: the repaired one when its route ended clean,
# otherwise ROUTED, and then sets ::last_repair_failed, since the database in
# memory holds the unrouted repair. Tried on the routed ECO database of the first release run
# of 1.3: the register-file select driver went from BUFx3 to BUFx4 and lane 0's
# two clock root buffers from BUFx12f to BUFx16f, 6 nets were routed again
# between the kept wires, clean in 1,195 s on 5 threads and in about 17
# minutes on 14, and the extraction read no slew violation, setup and hold
# unchanged (+5.4 ps at SS, +4.0 ps at FF), but lane 0's round clock pins
# still at 65.9 and 65.5 ps, since their wires, not their driver, set the
# slew. With those two clock nets also given a rule of double width and
# spacing, global routing dropped the rule on one of them for congestion
# (GRT-0273) and the detailed route stood at 153 violations after 40 minutes.
proc last_repair_round {routed} {
  global flow_dir
  set block [ord::get_db_block]
  set slews [sta::max_slew_violation_count]
  set slow [slow_clock_pins 60.0]
  if {!$slews && ![llength $slow]} {
    puts "LAST REPAIR nothing over the slew limit or 60 ps of clock pin slew"
    return $routed
  }
  global_route -start_incremental
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set changed [last_repair_resize $::clock_slew_limit]
  if {![llength $changed]} {
    global_route -end_incremental -allow_congestion
    puts "LAST REPAIR no cell could be resized or buffered"
    return $routed
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed [$inst getName]] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  join_fence
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $changed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "LAST REPAIR %s legalized at (%.1f, %.1f)" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  # The touched nets: those of the new and resized cells, and those whose
  # pins changed.
  set touched {}
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    if {![dict exists $nets_before $name]
        || [dict get $nets_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "LAST REPAIR [llength $changed] cells resized or added, [dict size $touched] nets routed again between the kept wires"
  global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/5_3_eco_congestion_last.rpt
  set violations [route_repair $flow_dir/5_3_eco_drc_last.rpt]
  if {$violations} {
    puts "LAST REPAIR the route ended with [expr {$violations < 0 ? "an error" : "$violations violations"}], so the database before it is kept"
    set ::last_repair_failed 1
    return $routed
  }
  write_db $flow_dir/5_3_eco_last.odb
  extract_round last $flow_dir/5_3_eco_last.odb
  report_round "routed ECO after the last repair, extracted"
  return $flow_dir/5_3_eco_last.odb
}
