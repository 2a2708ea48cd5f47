set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# LIBRARIES
# LVT first. The RVT buffers are read for the SDC's port driver only, and stay
# out of use with the platform's own exclusions. Up to placement the slow corner
# stands alone. A stage from the clock tree on sets corners to {slow fast}
# before it sources this file. The SRAMs have one view, read at both corners.
source $platform_dir/liberty_suppressions.tcl
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set pvt [dict get {slow SS fast FF} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${pvt}_nldm_2*.lib*]] {
      read_liberty {*}$scope $lib
    }
  }
  read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_RVT_${pvt}_nldm_220122.lib.gz
  foreach macro $macro_masters {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
}
set dont_use_file [open [file join [file dirname [info script]] dont_use.txt]]
set dont_use [string trim [read $dont_use_file]]
close $dont_use_file

# SDC
# Object queries fail on an empty match while the SDC is read, so that a
# constraint that names nothing stops the flow.
proc read_strict_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "reading $file: $message"
  }
}

proc load_stage {odb} {
  global flow_dir platform_dir
  read_db $flow_dir/$odb
  read_strict_sdc constraints/flow.sdc
  set_dont_use $::dont_use
  source $platform_dir/setRC.tcl
}

proc save_stage {odb} {
  global flow_dir
  write_db $flow_dir/$odb.tmp
  file rename -force $flow_dir/$odb.tmp $flow_dir/$odb
}

# PLACEMENT GRID
# Macro origins go on whole sites in x and on multiples of 2.16 um in y, where
# rows (0.27 um) and M4 tracks (0.048 um) meet.
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
               [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]
}

proc snap_x {offset} {
  return [expr {round($offset / 0.054) * 0.054}]
}

proc snap_y {offset} {
  return [expr {round($offset / 2.16) * 2.16}]
}

# SOLVER CELLS
# The solver and the conversion logic of the tap output, which is the fan-in of
# the tap registers inside u_tap_output, short of other registers.
proc solver_insts {} {
  set found {}
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match u_solver/* $name]} {
      lappend found $inst
    } elseif {[string match u_tap_output/* $name] && [[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
          lappend frontier [$iterm getNet]
        }
      }
    }
  }
  set seen {}
  set taken {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![string match u_tap_output/* [$inst getName]] || [$master isSequential]
          || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} continue
      if {[dict exists $taken $inst]} continue
      dict set taken $inst 1
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend frontier [$input getNet]
        }
      }
    }
  }
  return $found
}

# Area in um2, with each plain flip-flop counted as its scan twin.
proc scan_area {insts} {
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
      set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# SOLVER FENCE
# Between the band of tap registers along the south edge and a band along the
# north edge, which keeps the east scan ports and their buffers outside it.
set tap_band 8.64
set north_band 4.32

# CLOCK OF A REGISTER
# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x\d_ASAP7} [[$inst getMaster] getName]]
}

# CHAIN ENDS
# A chain must not end on a synchronizer's first stage. Its last register may
# not see another clock or rst_n anywhere in its fan-in, nor a port through
# nothing but buffers.
proc receives_from_outside {inst clock} {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
      lappend frontier [list [$iterm getNet] 0]
    }
  }
  set seen {}
  while {[llength $frontier]} {
    lassign [lindex $frontier end] net through_logic
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net,$through_logic]} continue
    dict set seen $net,$through_logic 1
    if {[dict size $seen] > 2000} {
      return 1
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "rst_n" || !$through_logic} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {[clock_port $driver] ne $clock} {
          return 1
        }
        continue
      }
      set logic [expr {$through_logic || ![regexp {^(BUF|INV|HB)} [$master getName]]}]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend frontier [list [$input getNet] $logic]
        }
      }
    }
  }
  return 0
}

# CAPTURE RAIL
# The rail of a capture SRAM from its instance name, by rail name or by its
# index in the order XI, XQ, YI, YQ.
proc capture_rail {name} {
  if {[regexp {(xi|xq|yi|yq)} $name -> rail]} {
    return $rail
  }
  if {[regexp {rail\\?\[([0-3])\\?\]} $name -> index]} {
    return [lindex {xi xq yi yq} $index]
  }
  error "cannot tell the rail of $name"
}

# PORT REGISTERS
# The scan flops that a port reaches through buffers and inverters alone.
proc port_flops {net forward {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 4} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$forward && [$iterm isInputSignal]} {
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend found {*}[port_flops [[$inst findITerm Y] getNet] 1 [expr {$depth + 1}]]
      }
    } elseif {!$forward && [$iterm isOutputSignal]} {
      if {[is_scan_flop $inst]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend found {*}[port_flops [[$inst findITerm A] getNet] 0 [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# SOLVER FENCE MEMBERS
# New buffers join no group, and legalization would push those that lie inside
# the exclusive fence out of it. Whatever lies inside joins the solver group.
proc join_fence {} {
  set block [ord::get_db_block]
  set region [$block findRegion solver]
  set group [$block findGroup solver]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "REGION $joined cells inside the fence joined the solver group"

  # Repair resizes a cell about its centre, so a group cell at the fence's
  # edge can come to stick out of it: an upsized NAND2 at the west edge stood
  # 108 nm outside after global-route repair, and the legalizer then stopped
  # the stage with DPL-0017, while with the cell shifted inside it moved no
  # cell more than 19.4 um (delta HPWL 1%). Such a cell is shifted just inside.
  set shifted 0
  foreach inst [$group getInsts] {
    set bbox [$inst getBBox]
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
      set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      if {$cx < [$box xMin] || $cx >= [$box xMax] || $cy < [$box yMin] || $cy >= [$box yMax]} continue
      set dx [expr {max(0, [$box xMin] - [$bbox xMin]) - max(0, [$bbox xMax] - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - [$bbox yMin]) - max(0, [$bbox yMax] - [$box yMax])}]
      if {$dx || $dy} {
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        incr shifted
      }
    }
  }
  puts "REGION $shifted cells of the solver group shifted inside the fence"
}

# INCREMENTAL GLOBAL ROUTE
# The end of an incremental global route after repair stopped the global
# route stage with GRT-0228 (a horizontal edge usage of 65535 against a limit
# of 3,300 at gcell (308, 145), an underflow) in the first run with driver
# copies placed between driver and sinks, twice, with or without a hold
# repair stall before it. The stage then routes every net again instead.
proc end_incremental_route {report args} {
  if {[catch {global_route -end_incremental {*}$args -congestion_report_file $report} message]} {
    puts "GLOBAL ROUTE the incremental route stopped ($message), so every net is routed again"
    global_route -congestion_report_file $report
  }
}

# SCAN LINK HOLD
# In a global route stage, hold repair stalled on one scan link, a tap
# register's QN to the next tap register's SI at +4.4 ps at FF against the 10
# ps margin: for 280 iterations it put in a buffer and took it back, and the
# incremental global route after it stopped with GRT-0228 (an edge usage of
# 65535), as it did again once the legalizer had been mended. Scan links under
# the margin therefore get delay cells in front of their SI pin before hold
# repair: an HB1xp67, sized up to HB4xp67 and then joined by another in
# series, until the link meets the margin. The cells are named hold_scan_<N>
# (insert_buffer appends to the name), and make hold-buffers counts them with
# the repair's own.
set scan_hold_cells 0
proc pad_scan_links {margin} {
  set block [ord::get_db_block]
  set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set links 0
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$iterm getName]]
    if {[get_property $pin slack_min] >= $margin} continue
    incr links
    lassign [$inst getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    for {set step 0} {$step < 8 && [get_property $pin slack_min] < $margin} {incr step} {
      set size [lindex $sizes [expr {$step % 4}]]
      if {$step % 4 == 0} {
        set name hold_scan_[incr ::scan_hold_cells]
        insert_buffer -buffer_cell [lindex [get_lib_cells ${size}_ASAP7_75t_L] 0] -load_pins $pin \
          -location $location -buffer_name $name -net_name ${name}_net
        # insert_buffer appends a number to the name; the cell is the SI net's driver.
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver getIoType] eq "OUTPUT"} {
            set buffer [$driver getInst]
          }
        }
        incr cells
      } else {
        replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells ${size}_ASAP7_75t_L] 0]
      }
    }
  }
  puts "SCAN HOLD $links scan links under $margin ps of hold, $cells delay cells, worst link now [format %.1f [scan_link_worst]] ps"
}

proc scan_link_worst {} {
  set worst 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set worst [expr {min($worst, [get_property [get_pins [$iterm getName]] slack_min])}]
  }
  return $worst
}

# AFTER THE TREE
# Both corners, propagated clocks and port budgets against the tree's mean
# arrival. Clock wires are estimated on M5 (19 ohm/um), where the platform
# assumes 51 ohm/um.
proc load_clocked_stage {odb} {
  set ::clock_tree_built 1
  load_stage $odb
  set_wire_rc -clock -layer M5
}

# CLOCK ARRIVALS
# The latency of every register clock pin of a clock, by corner, as
# {corner {pin picoseconds}}. The SRAMs are left out, as signoff leaves them
# out of the mean.
proc clock_arrivals {clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $::macro_masters} continue
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name]} continue
        if {$name ne $clock} continue
        dict lappend times($corner) [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
      }
      $paths finish
    }
  }
  foreach corner [array names times] {
    dict for {pin values} $times($corner) {
      dict set found $corner $pin [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    }
  }
  return $found
}

proc report_clock_arrivals {clocks {port_pins {}}} {
  foreach clock $clocks {
    dict for {corner pins} [clock_arrivals $clock] {
      set values [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "CLOCK %-4s %-4s sinks %5d mean %6.1f min %6.1f max %6.1f skew %5.1f ps" $clock $corner \
        [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
      set off 0.0
      set worst ""
      foreach pin $port_pins {
        if {![dict exists $pins $pin]} continue
        set distance [expr {abs([dict get $pins $pin] - $mean)}]
        if {$distance > $off} {
          set off $distance
          set worst $pin
        }
      }
      if {$worst ne ""} {
        append line [format ", port register farthest from the mean %.1f ps (%s)" $off $worst]
      }
      puts $line
    }
  }
}

# PORT REGISTERS, BY CLOCK PIN
# Register clock pins on paths from data inputs or to outputs. Clocks, resets
# and scan_en are left out, since they reach every register.
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk hclk rst_n hresetn scan_en}} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}

# SLACK BY CORNER
proc report_corner_timing {label} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "TIMING %s, %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
