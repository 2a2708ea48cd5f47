set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_clocked_stage 4_cts.odb
estimate_parasitics -placement

set block [ord::get_db_block]

# PORT REGISTERS OFF THE MEAN
# A register on a port path more than 40 ps from its clock's mean arrival at SS
# moves to a leaf near the mean, within 20 um and below the same clock gate.
# Where there is none and the register is late, its leaf buffer and clock gate
# are upsized. The tap groups at the east end came out up to 57 ps late at SS.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc gate_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc tree_nets {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [is_scan_flop [$iterm getInst]]} {
      lappend sinks [$iterm getName]
    }
  }
  return $sinks
}

# The leaf buffer above a late register becomes a BUFx12, and its clock gate
# the next size up. Larger gates than that would not legalize in the rows
# beside the packed solver fence.
proc speed_up {net} {
  set changed {}
  set targets [list [net_driver $net] [net_driver [gate_net $net]]]
  foreach driver $targets {
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && $master ne "BUFx12_ASAP7_75t_L"} {
      $inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
      lappend changed [$inst getName]
    }
  }
  return $changed
}

set port_pins [port_register_clock_pins]
set gate_delays 0
foreach clock {clk hclk} {
  set arrivals [dict get [clock_arrivals $clock] slow]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

  # Leaves of this clock, by the mean arrival of their flops.
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
    set sinks [leaf_sinks $net]
    if {![llength $sinks] || ![dict exists $arrivals [get_full_name [get_pins [lindex $sinks 0]]]]} continue
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [dict get $arrivals [get_full_name [get_pins $sink]]]}]
    }
    set driver [net_driver $net]
    lappend leaves [list $net [expr {$sum / [llength $sinks]}] [[$driver getInst] getLocation] [gate_net $net]]
  }

  set sped {}
  foreach pin $port_pins {
    if {![dict exists $arrivals $pin]} continue
    set offset [expr {[dict get $arrivals $pin] - $mean}]
    if {abs($offset) <= 40} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [[$iterm getInst] getLocation] x y
    set gate [gate_net [$iterm getNet]]
    set best ""
    set nearest 20000
    foreach leaf $leaves {
      lassign $leaf net arrival location source
      if {$source ne $gate || abs($arrival - $mean) > 15} continue
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
    set old [$iterm getNet]
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      puts [format "ECO %s from %s at %+.1f ps to %s, %.1f um away" $pin [$old getName] $offset \
        [$best getName] [expr {$nearest / 1000.0}]]
    } elseif {$offset > 0 && [$old getName] ni $sped} {
      lappend sped [$old getName]
      puts [format "ECO %s at %+.1f ps, upsized %s" $pin $offset [speed_up $old]]
    }
  }
}

# EARLY CLOCK GATES
# Once their long branches were repaired in the clock-tree stage, the capture
# clock gates' registers, all of them port registers, came out 42 to 50 ps
# ahead of the mean at SS, with no leaf nearer the mean below the same gate.
# A gate whose port registers average more than 35 ps early gets BUFx4 delay
# buffers in front of its clock pin, about 22 ps each at SS.
set port_pin_set {}
foreach pin $port_pins {
  dict set port_pin_set $pin 1
}
for {set pass 0} {$pass < 2} {incr pass} {
  set arrivals [dict get [clock_arrivals clk] slow]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set delayed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set offsets {}
    foreach net [tree_nets [[$inst findITerm GCLK] getNet]] {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![is_scan_flop [$iterm getInst]]} continue
        set pin [get_full_name [get_pins [$iterm getName]]]
        if {[dict exists $port_pin_set $pin] && [dict exists $arrivals $pin]} {
          lappend offsets [expr {[dict get $arrivals $pin] - $mean}]
        }
      }
    }
    if {![llength $offsets]} continue
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$offset >= -35} continue
    set count [expr {max(1, round(-$offset / 22.0))}]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set name clk_gate_delay_[incr ::gate_delays]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "ECO %s: %d port registers %.1f ps early on average, %d delay buffers" [$inst getName] \
      [llength $offsets] [expr {-$offset}] $count]
    incr delayed
  }
  global_connect
  estimate_parasitics -placement
  if {!$delayed} break
}

# CLOCK PIN SLEW
# A register left on a long branch of an upper tree net gets a BUFx4 of its own
# beside it. The tree builder hung tap_load on such a branch, at 78 ps of slew
# at SS against the 60 ps bar.
estimate_parasitics -placement
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni $macro_masters && [get_property $pin slew_max] > 55} {
    lappend slow_pins [list [get_full_name $pin] [get_property $pin slew_max] [sta::sta_to_db_pin $pin]]
  }
}
set isolated 0
foreach entry $slow_pins {
  lassign $entry pin slew iterm
  set inst [$iterm getInst]
  set source [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clk_isolate_$isolated]
  set net [odb::dbNet_create $block clk_isolate_net_$isolated]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "ECO %s at %.1f ps of slew on %s, now behind %s" $pin $slew [$source getName] [$buffer getName]]
  incr isolated
}

global_connect
estimate_parasitics -placement

# TIMING REPAIR
# Setup then hold, both corners at once, once the tree is final. Global
# routing repairs hold again on its own estimates, so no margin is added here
# to the hold uncertainty of the constraints. Hold repair may use the kit's
# delay cells, which the weak-drive pattern of the dont-use list also bars:
# an HB4xp67 gives about 31 ps at FF for 0.10 um2, a BUFx2 13 ps for 0.07 um2.
repair_timing -setup -repair_tns 100 -setup_margin 10 -verbose

# The sample bus pins keep their delay cells as the only load. Hold repair
# stops on a pin whose loads are all held (RSZ-3009), so the pin nets are held
# too, and any further padding goes after the delay cell.
foreach bterm [$block getBTerms] {
  if {[string match smp_* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 0 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
global_connect

# The mirror step and the reports follow in a stage of its own
# (flow/clock_mirror.tcl).
join_fence
detailed_placement
check_placement -verbose

save_stage 4_2_legal.odb
