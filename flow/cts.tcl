set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_3_place.odb
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# apart from the flops. Their clock pins are taken off here and hung on the
# register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# CLOCK TREES
# clk and hclk get trees from their own ports. Dummy loads would be inverters
# with open outputs, so none are used.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so that the port budgets count from
# the tree's mean arrival.
set ::clock_tree_built 1
read_strict_sdc constraints/flow.sdc
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, driven from the net of the clk
# tree that brings it about 60 ps ahead of the flops. The SRAMs need 50 ps of
# hold on their inputs, and they have hundreds of ps of setup to spare either
# way, so early is the cheap side. The nearest leaf lies up to 90 um from a
# capture SRAM, where it left them 110 ps late and hold repair ran out of buffers.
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc slow_arrival {pin_name} {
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

set sram_target [expr {[mean_clock_arrival clk slow] - 60}]
set candidates {}
foreach entry $sram_clocks {
  set root [lindex $entry 1]
  if {[dict exists $candidates $root]} continue
  set drivers {}
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend drivers [list $net $driver [slow_arrival [$driver getName]]]
    }
  }
  dict set candidates $root $drivers
}

# The estimate of wire delay is rough, so each choice is made once more with the
# error that the first one showed.
proc sram_source {iterm drivers error} {
  set box [$iterm getBBox]
  set best ""
  set best_cost inf
  foreach candidate $drivers {
    lassign $candidate net driver arrival
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0}]
    set estimate [expr {$arrival + 15 + 0.2 * $distance + $error}]
    set cost [expr {abs($estimate - $::sram_target) + ($distance > 60 ? 1000 : 0)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $estimate]
    }
  }
  return $best
}

set sram_index 0
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry iterm old_net
  lassign [sram_source $iterm [dict get $candidates $old_net] 0] source estimate
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] sram_clkbuf_$sram_index]
  set net [odb::dbNet_create $block sram_clknet_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {[$box xMin] + ([[$iterm getInst] getOrient] eq "MY" ? 2500 : -2500)}] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $iterm $old_net $buffer $estimate]
  incr sram_index
}
global_connect
estimate_parasitics -placement

foreach entry $sram_buffers {
  lassign $entry iterm old_net buffer estimate
  set arrival [slow_arrival [$iterm getName]]
  if {$arrival == 0} continue
  set error [expr {$arrival - $estimate}]
  lassign [sram_source $iterm [dict get $candidates $old_net] $error] source
  set input [$buffer findITerm A]
  if {$source ne [$input getNet]} {
    $input disconnect
    $input connect $source
  }
}
estimate_parasitics -placement
foreach entry $sram_clocks {
  set name [[lindex $entry 0] getName]
  puts [format "SRAM %s at %.1f ps, the flops' mean %.1f ps at SS" $name [slow_arrival $name] [mean_clock_arrival clk slow]]
}
report_clock_arrivals {clk hclk}
set slow_clk [dict get [clock_arrivals clk] slow]
foreach {pin time} [lrange [lsort -stride 2 -index 1 -real -decreasing $slow_clk] 0 9] {
  puts [format "LATE %6.1f ps %s on %s" $time $pin [get_full_name [get_nets -of_objects [get_pins $pin]]]]
}

# CLOCK GATES
# A clock gate drives its own subtree, or its registers directly. Where the slew
# at its loads tops 55 ps at SS, it gets the next larger gate.
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
for {set round 0} {$round < 4} {incr round} {
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx\w+)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
    set worst 0.0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    set index [lsearch $gate_sizes $size]
    if {$worst > 55 && $index >= 0 && $index < [llength $gate_sizes] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $gate_sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
      incr resized
    }
  }
  puts "GATES round $round resized $resized clock gates"
  if {!$resized} break
  estimate_parasitics -placement
}

# HCLK ROOT DELAY
# The hclk tree is far shallower than the clk tree. Buffers at its root bring its
# mean arrival up to that of clk, so that the crossings need little hold padding.
# They go in a few at a time, since each one's delay depends on what it drives.
set pin_box [lindex [[lindex [[$block findBTerm hclk] getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set root_y [expr {[$pin_box yMin] / 1000.0 - 3.0}]
proc hclk_gap {corner} {
  return [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival hclk $corner]}]
}
proc add_root_delay {count x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set port_net [[$block findBTerm hclk] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name hclk_delay_[incr ::hclk_delays]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  estimate_parasitics -placement
}

set hclk_delays 0
set gap [hclk_gap slow]
puts [format "HCLK gap before the root delay %.1f ps" $gap]
while {$gap > 8 && $hclk_delays < 40} {
  add_root_delay [expr {max(1, int($gap / 40))}] $root_x $root_y
  set gap [hclk_gap slow]
}
puts [format "HCLK %d root buffers, gap now %.1f ps at SS, %.1f ps at FF" $hclk_delays $gap [hclk_gap fast]]

join_fence
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup then hold, both corners at once.
repair_timing -setup -repair_tns 100 -setup_margin 10 -verbose
repair_timing -hold -hold_margin 10 -verbose
global_connect

join_fence
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_corner_timing "clock tree"
report_clock_arrivals {clk hclk} [port_register_clock_pins]

set worst_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
puts [format "CLOCK worst clock pin slew %.1f ps" $worst_slew]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_cts.odb
