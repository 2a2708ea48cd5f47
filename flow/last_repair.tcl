# LAST REPAIR
# Sourced by the last repair stage (flow/route_last.tcl), which runs it in a
# session of its own on the routed ECO's database. The block's route after the
# second round moves slews that nothing repairs afterwards: in the first
# release run of 1.3 it left 3 register-file select pins at 323.8 to 328.8 ps
# against the 320 ps slew limit and three tree pins of lane 0's round clock at
# 62.2 to 68.4 ps against 60 ps. The last repair resizes only: the driver of
# each net with a pin over the slew limit, or with a clock pin over 55 ps at
# SS, becomes the next larger cell of the same function and threshold voltage.
# Every other cell stays where it is and every other wire is kept; the resized
# cells are legalized with the rest locked, and only their nets are routed
# again, between the kept wires. The caller keeps the database from before the
# repair when that route does not end clean.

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

# Resizes the drivers; returns the names of the resized cells.
proc last_repair_resize {clock_limit} {
  set block [ord::get_db_block]
  set nets [slew_violator_nets]
  foreach entry [slow_clock_pins $clock_limit] {
    lappend nets [[[lindex $entry 0] getNet] getName]
  }
  set resized {}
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
    if {[dict exists $resized [$inst getName]]} continue
    set bigger [next_larger_cell $inst]
    if {$bigger eq ""} {
      puts "LAST REPAIR [$inst getName] ([[$inst getMaster] getName]) on [$net getName]: no larger cell"
      continue
    }
    puts "LAST REPAIR [$inst getName] on [$net getName]: [[$inst getMaster] getName] -> $bigger"
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
    dict set resized [$inst getName] 1
  }
  return [dict keys $resized]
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
  set resized [last_repair_resize $::clock_slew_limit]
  if {![llength $resized]} {
    global_route -end_incremental -allow_congestion
    puts "LAST REPAIR no cell could be resized"
    return $routed
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $resized [$inst getName]] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  join_fence
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "LAST REPAIR [llength $resized] cells resized, [dict size $touched] nets routed again between the kept wires"
  global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/5_3_eco_congestion_last.rpt
  set failed [catch {detailed_route -output_drc $flow_dir/5_3_eco_drc_last.rpt -droute_end_iter 64 -verbose 1} message]
  set violations [expr {$failed ? -1 : [drc_count $flow_dir/5_3_eco_drc_last.rpt]}]
  if {$violations} {
    puts "LAST REPAIR the route ended with [expr {$failed ? "an error: $message" : "$violations violations"}], so the database before it is kept"
    set ::last_repair_failed 1
    return $routed
  }
  write_db $flow_dir/5_3_eco_last.odb
  extract_round last $flow_dir/5_3_eco_last.odb
  report_round "routed ECO after the last repair, extracted"
  return $flow_dir/5_3_eco_last.odb
}
