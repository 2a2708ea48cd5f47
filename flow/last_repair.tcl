# LAST REPAIR
# Sourced by the last repair stage (flow/route_last.tcl), which runs it in a
# session of its own on the routed ECO's database. The routed ECO's second
# round routes every net of the block again when it changed a clock net, and
# that route moves setup, hold, signal slew and clock pin slew, which nothing
# else repairs afterwards: in a clean build of c3890d2 at THREADS=8 it left
# setup at -7.2 ps at SS, hold at -13.5 ps at SS and -29.5 ps at FF, 16 pins
# over their slew limit and a clock pin at 124.8 ps. The stage repairs in
# passes, each judged on parasitics extracted from its routed wires, until
# setup and hold are met at SS and FF, no pin is over its slew or capacitance
# limit and no clock pin over 60 ps at SS, and stops the flow with an error
# when its last pass leaves any of these, or when a pass cannot be routed
# clean.
#
# In each pass:
# - the driver of each net with a pin over its slew or capacitance limit, or
#   with a clock pin over 55 ps at SS, is changed once:
#   - a signal net whose wire, not its driver, sets the slew (the rise from
#     the driver's output to the worst pin is larger than the driver's own
#     slew, or leaves no room for a larger driver), or whose driver has no
#     larger cell, gets a buffer for its farther group of sinks (SLEW BUFFER
#     below);
#   - a clock net of four sinks or more whose wire sets the slew in the same
#     sense gets a copy of its driver for its farther group of sinks, as in
#     the routed ECO (split_clock_net in clock_nets.tcl); any other clock
#     net's driver goes one size up;
#   - any other net's driver becomes the smallest larger cell of the same
#     function and threshold voltage whose drive is enough for the slew at
#     its output (DRIVE below);
# - then setup is repaired to a margin of 5 ps and hold to a margin of 5 ps
#   at SS and FF, as in the routed ECO's rounds, with the scan links padded
#   first and the kit's delay cells free for hold (TIMING below).
# Every other cell stays where it is and every other wire is kept; the new
# and resized cells are legalized with a free site on each side and the rest
# locked, and only their nets are routed again, between the kept wires
# (DETAILED ROUTE OF A PASS).

# The nets with a pin over its limit at any corner, from OpenSTA's report of
# CHECK (max_slew or max_capacitance), as {net {pin limit value driver_slew}}
# with the pin of the largest excess over its limit, by ratio, and the slew at
# the net's driving pin.
proc electrical_violator_nets {check} {
  # with_output_to_variable evaluates its body in a scope of its own.
  with_output_to_variable report "report_check_types -$check -violators"
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name limit value]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin] || $limit <= 0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set name [get_full_name $net]
    if {![dict exists $nets $name] || $value / $limit > [lindex [dict get $nets $name] 2] / [lindex [dict get $nets $name] 1]} {
      set driver_slew 0.0
      foreach net_pin [get_pins -quiet -of_objects $net] {
        if {[get_property $net_pin direction] eq "output"} {
          set driver_slew [get_property $net_pin slew_max]
        }
      }
      dict set nets $name [list $pin_name $limit $value $driver_slew]
    }
  }
  return $nets
}

# The drive of a cell name, from the number after its family: 12 for BUFx12f,
# 6.67 for ICGx6p67DC, 0.67 for INVxp67.
proc cell_drive {name} {
  if {![regexp {^[A-Za-z0-9]+?x(p?[0-9]\w*)_ASAP7_75t_\w+$} $name -> drive]
      || ![regexp {^([0-9]*)(?:p([0-9]+))?} $drive -> whole fraction]} {
    return 0.0
  }
  set drive [expr {$whole eq "" ? 0.0 : double($whole)}]
  if {$fraction ne ""} {
    set drive [expr {$drive + double("0.$fraction")}]
  }
  return $drive
}

# DRIVE
# The smallest cell wider than INST's of the same family (the name before its
# drive, as BUF in BUFx12f or SDFH in SDFHx1) and threshold voltage whose
# drive is at least RATIO times that of INST's cell, or the one of the largest
# drive where none is, or "" where no cell is wider. The flow's excluded cells
# stay excluded, unless the cell is of an excluded family already, as the scan
# flops and clock gates that the flow places.
proc larger_cell {inst ratio} {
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
  set candidates {}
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
      if {[$other getWidth] > [$master getWidth]} {
        lappend candidates [list $name [$other getWidth] [cell_drive $name]]
      }
    }
  }
  if {![llength $candidates]} {
    return ""
  }
  set need [expr {[cell_drive [$master getName]] * $ratio}]
  set strongest ""
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate name width drive
    if {$drive >= $need} {
      return $name
    }
    if {$strongest eq "" || $drive > [lindex $strongest 2]} {
      set strongest $candidate
    }
  }
  return [lindex $strongest 0]
}

# SLEW BUFFER
# A scan_en branch in the solver fence ran 72 clock-gate SE pins along a 47 um
# column from one BUFx24, the largest buffer, and its wire, not its driver,
# set the slew: 33.7 ps at the driver and 330.4 ps at the far end, in the
# trial of the routed ECO that split clock nets in both rounds, from the
# release run of 1.3's detailed route. Such a net's sinks fall into two groups
# by where they stand (sink_groups in clock_nets.tcl), and the group farther
# from the driver gets a buffer of its own, driven from the net; a net of
# fewer than four sinks gives all of them to the buffer. The buffer is a cell
# of the driver's master where that is a buffer of drive 4 or more, otherwise
# a BUFx4f of the driver's threshold voltage. It stands on the line from the
# driver to the group's centre, where the longer of its input distance and
# its farthest output distance is least, so that both nets span about half
# the wire. Returns a description, or "" where the net has no sink or drives
# a port.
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
  if {![llength $sinks] || [llength [$net getBTerms]]} {
    return ""
  }
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[llength $sinks] < 4} {
    set moved $sinks
    set cx [expr {[tcl::mathfunc::mean {*}[lmap sink $sinks {lindex $sink 1}]]}]
    set cy [expr {[tcl::mathfunc::mean {*}[lmap sink $sinks {lindex $sink 2}]]}]
  } else {
    set split [sink_groups $sinks]
    if {$split eq ""} {
      return ""
    }
    lassign $split groups centres
    set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)}}]
    set k [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    set moved [lindex $groups $k]
    lassign [lindex $centres $k] cx cy
  }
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
  if {![regexp {^BUFx} [$master getName]] || [cell_drive [$master getName]] < 4} {
    if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      return ""
    }
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$vt]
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
  return [format "%s (%s) on %s: %s (%s) for %d of %d sinks at (%.1f, %.1f), longest wire distance %.1f um" \
    [$inst getName] [[$inst getMaster] getName] [$net getName] $name [$master getName] [llength $moved] \
    [llength $sinks] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_cost / 1000.0}]]
}

# The database net of an STA net name, whose brackets the report may escape.
proc find_db_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

# The changes of one pass; returns the names of the resized and new cells.
# A slew is aimed at 80% of its limit: a driver whose output slew is D, on a
# net whose wire adds W up to its worst pin, needs D / (0.8 * limit - W) times
# its drive. A capacitance miss needs 1.25 times the ratio of load to limit.
proc last_repair_changes {clock_limit} {
  set block [ord::get_db_block]
  set slews [electrical_violator_nets max_slew]
  set caps [electrical_violator_nets max_capacitance]
  set clock_nets {}
  # The pins come worst first, and each net keeps its worst.
  foreach entry [slow_clock_pins $clock_limit] {
    set name [[[lindex $entry 0] getNet] getName]
    if {![dict exists $clock_nets $name]} {
      dict set clock_nets $name [lindex $entry 1]
    }
  }
  set changed {}
  foreach name [lsort -unique [concat [dict keys $slews] [dict keys $caps] [dict keys $clock_nets]]] {
    set net [find_db_net $name]
    if {$net eq "NULL"} {
      puts "LAST REPAIR net $name not found in the database"
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      puts "LAST REPAIR net $name has no driving cell"
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $changed [$inst getName]]} continue
    set cell [[$inst getMaster] getName]
    set ratio 1.0
    set buffer 0
    set why ""
    if {[$net getSigType] ne "CLOCK" && [dict exists $slews $name]} {
      lassign [dict get $slews $name] pin limit slew driver_slew
      set wire [expr {max(0.0, $slew - $driver_slew)}]
      set room [expr {0.8 * $limit - $wire}]
      set why [format "%s at %.1f ps against %.1f, %.1f ps at the driver" $pin $slew $limit $driver_slew]
      if {$wire > $driver_slew || $room <= 0} {
        set buffer 1
      } else {
        set ratio [expr {max($ratio, $driver_slew / $room)}]
      }
    }
    if {[dict exists $caps $name]} {
      lassign [dict get $caps $name] pin limit load
      set ratio [expr {max($ratio, 1.25 * $load / $limit)}]
      set why [string trimleft [format "%s; %s at %.1f fF against %.1f" $why $pin $load $limit] "; "]
    }
    if {[dict exists $clock_nets $name]} {
      set pin_slew [dict get $clock_nets $name]
      set driver_slew [get_property [get_pins [$driver getName]] slew_max]
      set why [format "clock pin slew %.1f ps, %.1f ps at the driver" $pin_slew $driver_slew]
      if {$pin_slew - $driver_slew > $driver_slew} {
        set ::new_clock_net ""
        set change [split_clock_net $net]
        if {$change ne ""} {
          puts "LAST REPAIR $change ($why)"
          dict set changed $::clock_split_prefix$::clock_splits 1
          continue
        }
      }
    }
    set bigger [expr {$buffer ? "" : [larger_cell $inst $ratio]}]
    if {$bigger eq "" && [$net getSigType] ne "CLOCK"} {
      set change [buffer_far_sinks $net]
      if {$change ne ""} {
        puts "LAST REPAIR $change ($why)"
        dict set changed last_slew_buffer_$::slew_buffers 1
        continue
      }
      set bigger [larger_cell $inst $ratio]
    }
    if {$bigger eq ""} {
      puts "LAST REPAIR [$inst getName] ($cell) on [$net getName]: no larger cell and no buffer ($why)"
      continue
    }
    puts "LAST REPAIR [$inst getName] on [$net getName]: $cell -> $bigger ($why)"
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
    dict set changed [$inst getName] 1
  }
  return [dict keys $changed]
}

# TIMING
# Setup at SS and hold at SS and FF, repaired on the pass's extracted
# parasitics as in the routed ECO's rounds, to the same margins of 5 ps, and
# only where the pass's input misses them, so that a pass for slew alone
# changes no more cells than it needs. Scan links under the hold margin get
# delay cells of their own first (pad_scan_links in setup.tcl), and the kit's
# delay cells are free for the hold repair alone.
proc last_repair_timing {setup hold} {
  if {$setup < 0} {
    puts [format "LAST REPAIR setup WNS %.1f ps: setup repair to a margin of 5 ps" $setup]
    repair_timing -setup -repair_tns 100 -setup_margin 5 -verbose
  }
  if {$hold < 0} {
    puts [format "LAST REPAIR hold WNS %.1f ps: hold repair to a margin of 5 ps" $hold]
    pad_scan_links 5
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  }
}

# DETAILED ROUTE OF A PASS
# In the release run of 1.3 the route of the resized clock driver's nets
# stopped with DRT-1231 at a neighbour's pin that it had not touched
# (u_solver/u_regfile/gen_entry[6].value[2]$_DFF_P_/SE had no access point).
# The router's log is read as it runs; on DRT-1231 the wire of the named pin's
# net is removed as well and the route is tried again, up to twice. Returns
# the number of violations, or -1 when the route stopped.
proc route_touched {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return [drc_count $report]
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt == 3 || ![llength $pins]} {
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

# When the route between the kept wires does not end clean, every signal and
# clock wire is removed, the block is routed globally again, not from the
# incremental route's guides, which may cross full gcell edges
# (-allow_congestion), and then in detail, as the routed ECO does after a
# round that changed a clock net (an ECO route that stopped with DRT-1231
# routed clean that way). In the clean build of c3890d2 the route from the
# incremental guides stayed at 143 to 145 violations from its tenth
# iteration to its sixty-fourth. A route that still does not end clean stops
# the stage.
proc route_block {report congestion} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $congestion
  if {[catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
    puts "LAST REPAIR the route of the block stopped: $message"
    return -1
  }
  return [drc_count $report]
}

# NEW CELLS
# In the clean build of c3890d2 the first pass's two new buffers were
# legalized, with every other cell locked, into gaps between the register
# file's flops and the scan_en column; the route between the kept wires
# stopped with DRT-1231 at a neighbouring flop's SE pin, and ended, as did the
# route of the whole block, with 143 violations on the new nets (end-of-line
# keep-outs and shorts at their pins). A new or resized cell is therefore
# legalized with one free site on each side, so that no pin of it stands
# beside a pin of a neighbour that the first route's pin access did not meet.
set last_padding 1

# One pass on the routed database in memory, whose extraction is loaded, with
# its worst setup and hold slack. Writes and returns the repaired and routed
# database, or stops the stage.
proc last_repair_pass {pass setup hold} {
  global flow_dir
  set block [ord::get_db_block]
  global_route -start_incremental
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  last_repair_changes $::clock_slew_limit
  last_repair_timing $setup $hold
  # The changed cells: the new ones and those of another master.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  if {![llength $changed]} {
    last_repair_stop "pass $pass found no cell to resize or buffer"
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed [$inst getName]] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  foreach name $changed {
    dpl::set_padding_inst [$block findInst $name] $::last_padding $::last_padding
  }
  join_fence
  detailed_placement
  foreach name $changed {
    dpl::set_padding_inst [$block findInst $name] 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name $changed {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "LAST REPAIR %s (%s) legalized at (%.1f, %.1f)" $name [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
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
  puts "LAST REPAIR pass $pass: [llength $changed] cells resized or added, [dict size $touched] nets routed again between the kept wires"
  global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/5_3_last_congestion_$pass.rpt
  set report $flow_dir/5_3_last_drc_$pass.rpt
  set violations [route_touched $report]
  if {$violations} {
    puts "LAST REPAIR pass $pass: the route between the kept wires ended with [expr {$violations < 0 ? "an error" : "$violations violations"}], so the block is routed again"
    set violations [route_block $report $flow_dir/5_3_last_congestion_${pass}_block.rpt]
    if {$violations} {
      last_repair_stop "pass $pass: the route of the block ended with [expr {$violations < 0 ? "an error" : "$violations violations"}]"
    }
  }
  write_db $flow_dir/5_3_last_$pass.odb
  return $flow_dir/5_3_last_$pass.odb
}

# The stage stops with an error, and writes no database, so that the flow
# goes no further with what the repair was meant to mend.
proc last_repair_stop {reason} {
  puts "LAST REPAIR FAILED: $reason"
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  exit 1
}
