# CLOCK NET SLEW
# The routed ECO stage's repair of clock pin slew on extracted parasitics. The
# caller sets clock_split_prefix, the name of the driver copies that
# split_clock_net makes. A first use at the global route stage, on its
# estimates, split 20 nets and upsized 2 drivers without lowering the worst
# estimate (147.6 ps at SS before and after), raised hold TNS at FF from
# -321.4 to -5,127.5 ps and stopped the stage (EST-0104), so it was taken out
# (run record "The routed ECO on the low-drive layout").
# Sinks of the clock nets over the clock slew target at SS: register, clock
# gate, buffer and SRAM clock pins alike. The nets are traced from the clock
# ports through buffers, inverters and the clock pins of clock gates.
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

proc slow_clock_pins {limit} {
  set found {}
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $limit} {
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

# A slow clock net of four sinks or more is split in two: its sinks fall into
# two groups by where they stand (two-means on Manhattan distance, seeded with
# the two sinks farthest apart), and the group whose centre is farther from
# the driver gets a copy of the driver of its own, on the same inputs, so that
# both groups stay at the same depth of the tree. The copy stands on the line
# from the driver to its group's centre, where the longer of its input wire
# and its farthest output wire is least.
# In the first routed layout the register file's leaf nets each served about
# ten flops spread over 25 x 45 um, since an entry's bits lie in 18 read
# trees, and wire, not drive, set their slew; a copy placed among its sinks
# took a long wire on its input, which made arrivals up to 80 ps late and
# broke hold by 63 ps. A copy beside its driver, with the sinks halved across
# the net's longer side, left lane 0's round clock root net in the solver
# fence with its three western sinks, 20 um away and 24 um apart in y, and one
# beside the driver: 81 um of wire after the block's route, and 65.9 to 68.4
# ps at those sinks in the first and second release runs of 1.3. Split by
# groups, in a trial from the second release run's detailed route, the
# extraction after the first round read 7 clock sinks over 55 ps with the
# worst at 58.0 ps, against 5 and 71.3 ps with the split across the longer
# side, and setup +11.2 ps at SS and hold +3.9 ps at FF against +6.0 and +2.6
# (run record "Second release run of 1.3").
set clock_splits 0
proc sink_groups {sinks} {
  set far -1
  foreach a $sinks {
    foreach b $sinks {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $far} {
        set far $d
        set seeds [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  set groups {}
  for {set pass 0} {$pass < 10} {incr pass} {
    set next [list {} {}]
    foreach sink $sinks {
      set best 0
      set best_d inf
      foreach k {0 1} {
        lassign [lindex $seeds $k] sx sy
        set d [expr {abs([lindex $sink 1] - $sx) + abs([lindex $sink 2] - $sy)}]
        if {$d < $best_d} {
          set best $k
          set best_d $d
        }
      }
      lset next $best [concat [lindex $next $best] [list $sink]]
    }
    if {$next eq $groups} break
    set groups $next
    set seeds {}
    foreach group $groups {
      if {![llength $group]} {
        return ""
      }
      lappend seeds [list [expr {[tcl::mathfunc::mean {*}[lmap sink $group {lindex $sink 1}]]}] \
                          [expr {[tcl::mathfunc::mean {*}[lmap sink $group {lindex $sink 2}]]}]]
    }
  }
  return [list $groups $seeds]
}

proc tcl::mathfunc::mean {args} {
  return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}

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

  # The copy's centre on the line from the driver's centre to the group's.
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

  set name $::clock_split_prefix[incr ::clock_splits]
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
  lassign $at px py
  set x [expr {round($px - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($py - ([$box yMax] - [$box yMin]) / 2.0)}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set ::new_clock_net [$copy_net getName]
  return [format "%s copied as %s for %d of %d sinks at (%.1f, %.1f), longest wire distance %.1f um" \
    [$inst getName] $name [llength $moved] [llength $sinks] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [expr {$best_cost / 1000.0}]]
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

# Each slow clock pin's net is changed once, and the nets that a change makes
# are left alone, since their slews are not known yet. With splits, a net
# straight from a clock port gets a buffer at the pin and any other net of four
# sinks or more is split; otherwise, and where neither applies, its driver goes
# one size up. Returns the number of nets changed.
proc repair_clock_slew {limit splits label} {
  set resized {}
  set changed 0
  foreach entry [slow_clock_pins $limit] {
    lassign $entry iterm slew
    set net [$iterm getNet]
    if {[dict exists $resized [$net getName]]} continue
    dict set resized [$net getName] 1
    set ::new_clock_net ""
    set change ""
    if {$splits} {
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
      incr changed
      puts [format "%s clock pin %s at %.1f ps: %s" $label [$iterm getName] $slew $change]
    }
  }
  return $changed
}
