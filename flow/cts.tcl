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
# An accumulator bank's ports are clocked through clock gates of their own.
# Such a gate takes the place of the pin on the register tree, and is placed
# beside the pin that it drives.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
    set hung $iterm
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        set hung [$gate findITerm CLK]
        set box [$iterm getBBox]
        set macro [$inst getBBox]
        if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
          set x [expr {[$macro xMin] - 4500 - [[$gate getMaster] getWidth]}]
        } else {
          set x [expr {[$macro xMax] + 4500}]
        }
        $gate setLocation $x [$box yMin]
        $gate setPlacementStatus PLACED
      }
    }
    lappend sram_clocks [list $hung [$hung getNet] $iterm]
    $hung disconnect
  }
}

# CLOCK GATE SPAN
# A register-file entry's bits sit beside the read gates of their bit, which
# gather that bit from all entries, so the 18 registers of one entry's clock
# gate spread over up to 20 x 53 um of the densest logic of the block. Routed
# there, a clock net that spans the entry detours up to M7: a leaf of four
# flops 22 x 23 um apart took 104 um of wire and 109.6 ps at SS, and once the
# leaves were split by place, the net from the gate's buffer to the leaves
# took 202.6 ps. A clock gate of at most 32 registers whose registers span more
# than 20 um (width plus height) therefore gets a copy for each group of its
# registers within 20 um, placed at the group's centre and fed from the same
# clock, enable and test enable, so that the ungated tree, which the tree
# builder clusters within 30 um, spans the entry instead. Larger gates get a
# subtree of several levels from the tree builder and are left alone.
proc leaf_groups {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [leaf_groups [lrange $sorted $half end] $limit]]
}

proc place_at_centre {inst group} {
  set master [$inst getMaster]
  set x [expr {round([tcl::mathfunc::mean {*}[lmap sink $group {lindex $sink 1}]]) - [$master getWidth] / 2}]
  set y [expr {round([tcl::mathfunc::mean {*}[lmap sink $group {lindex $sink 2}]])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc tcl::mathfunc::mean {args} {
  return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}

set gate_limit 20000
set gate_clones 0
set gates_split 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![is_scan_flop [$iterm getInst]]} {
      set sinks {}
      break
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 2 || [llength $sinks] > 32} continue
  set groups [leaf_groups $sinks $gate_limit]
  if {[llength $groups] < 2} continue
  incr gates_split
  place_at_centre $inst [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$inst getMaster] gate_clone_[incr gate_clones]]
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set clone_net [odb::dbNet_create $block gate_clone_net_$gate_clones]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $clone_net
    }
    place_at_centre $clone $group
  }
}
global_connect
join_fence
detailed_placement
puts "GATE SPAN $gates_split clock gates over [expr {$gate_limit / 1000}] um split, $gate_clones copies"

# CLOCK TREES
# clk and hclk get trees from their own ports. Dummy loads would be inverters
# with open outputs, so none are used.
# The tree builder clusters the clock gates, which it takes for macros, within
# 176 um by default. One leaf buffer then served three capture clock gates
# 107 um apart, at 105 ps of slew once routed. Gate clusters are kept within
# 30 um. A register cluster diameter of 40 um, against the automatic 50, left
# upper tree nets of twelve leaves over 60 x 94 um at 89 ps, so it stays.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# CLOCK PIN BUFFER
# The SDC drives clk with a BUFx2, and the tree's two root buffers stand up to
# 54 um from the pin, so the port net reached 156 ps of slew. A BUFx12 beside
# the pin drives them. It goes in ahead of the SRAM taps and the hclk root
# delay, which both count from the arrivals it sets.
set port_net [[$block findBTerm clk] getNet]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_port_buffer_clk]
set pin_buffer_net [odb::dbNet_create $block clk_port_buffer_clk_net]
$pin_buffer_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $pin_buffer_net
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $pin_buffer_net
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
$pin_buffer setLocation [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 4000)}] \
  [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
$pin_buffer setPlacementStatus PLACED
global_connect

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so that the port budgets count from
# the tree's mean arrival.
set ::clock_tree_built 1
read_strict_sdc constraints/flow.sdc
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a BUFx12 beside it, fed from the net of the clk tree
# that brings it about 60 ps ahead of the flops, through a repeater placed
# beside that net's driver. The SRAMs need 50 ps of hold on their inputs, and
# they have hundreds of ps of setup to spare either way, so early is the cheap
# side. Hung straight on a tree net, the capture SRAMs' buffers took a delay
# buffer's net 120 um long to 161 ps of slew once routed.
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

# The arrivals are brought up to date first: read after an edit of the tree
# without it, they were stale, and a correlator clock gate went to the root
# net of clk, 170 ps ahead of the rest.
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

set sram_target [expr {[mean_clock_arrival clk slow] - 60}]
set candidates {}
foreach entry $sram_clocks {
  set root [[$block findBTerm clk] getNet]
  if {[dict exists $candidates $root]} continue
  set drivers {}
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [[$driver getInst] getName] ne "clk_port_buffer_clk"} {
      lappend drivers [list $net $driver [slow_arrival [$driver getName]]]
    }
  }
  dict set candidates $root $drivers
}

# A branch is the SRAM's buffer and a repeater beside the source driver, with
# more repeaters between them every 50 um. Its arrival is estimated from the
# driver's, and each choice is made again three times with the error that the
# last one showed. Among equal arrivals the nearer driver wins.
proc sram_distance {iterm driver} {
  set box [$iterm getBBox]
  lassign [[$driver getInst] getLocation] x y
  return [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0}]
}

proc sram_source {iterm drivers error} {
  set best ""
  set best_cost inf
  foreach candidate $drivers {
    lassign $candidate net driver arrival
    set distance [sram_distance $iterm $driver]
    set repeaters [expr {1 + int($distance / 50)}]
    set estimate [expr {$arrival + 32 * $repeaters + 45 + 0.15 * $distance + $error}]
    set cost [expr {abs($estimate - $::sram_target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $driver [expr {$estimate - $error}]]
    }
  }
  return $best
}

proc build_sram_branch {index iterm hung source driver} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set box [$iterm getBBox]
  set end_x [expr {[$box xMin] + ([[$iterm getInst] getOrient] eq "MY" ? 2500 : -2500)}]
  set end_y [$box yMin]
  lassign [[$driver getInst] getLocation] start_x start_y
  set distance [sram_distance $iterm $driver]
  set repeaters [expr {1 + int($distance / 50)}]
  set cells {}
  set net $source
  for {set step 0} {$step <= $repeaters} {incr step} {
    set name [expr {$step == $repeaters ? "sram_clkbuf_$index" : "sram_clkrep_${index}_$step"}]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set fraction [expr {double($step) / $repeaters}]
    $buffer setLocation [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
      [expr {round($start_y + $fraction * ($end_y - $start_y))}]
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
  }
  $hung connect $net
  return $cells
}

proc remove_sram_branch {hung cells} {
  $hung disconnect
  foreach buffer [lreverse $cells] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set sram_branches {}
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry hung old_net iterm
  set root [[$block findBTerm clk] getNet]
  lassign [sram_source $iterm [dict get $candidates $root] 0] source driver estimate
  lappend sram_branches [list $sram_index $iterm $hung $root $estimate [build_sram_branch $sram_index $iterm $hung $source $driver]]
  incr sram_index
}
global_connect
estimate_parasitics -placement

for {set pass 0} {$pass < 3} {incr pass} {
  set updated {}
  foreach branch $sram_branches {
    lassign $branch index iterm hung root estimate cells
    set arrival [slow_arrival [$iterm getName]]
    if {$arrival == 0} {
      lappend updated $branch
      continue
    }
    lassign [sram_source $iterm [dict get $candidates $root] [expr {$arrival - $estimate}]] source driver new_estimate
    if {$source ne [[[lindex $cells 0] findITerm A] getNet]} {
      remove_sram_branch $hung $cells
      set cells [build_sram_branch $index $iterm $hung $source $driver]
    }
    lappend updated [list $index $iterm $hung $root $new_estimate $cells]
  }
  set sram_branches $updated
  global_connect
  estimate_parasitics -placement
}

foreach entry $sram_clocks {
  set name [[lindex $entry 2] getName]
  puts [format "SRAM %s at %.1f ps, the flops' mean %.1f ps at SS" $name [slow_arrival $name] [mean_clock_arrival clk slow]]
}
report_clock_arrivals {clk hclk}
set slow_clk [dict get [clock_arrivals clk] slow]
foreach {pin time} [lrange [lsort -stride 2 -index 1 -real -decreasing $slow_clk] 0 9] {
  puts [format "LATE %6.1f ps %s on %s" $time $pin [get_full_name [get_nets -of_objects [get_pins $pin]]]]
}

# REGISTER LEAF SPAN
# A register-file entry's bits sit beside the read gates of their bit, so the
# eight to ten registers of one leaf spread over up to 20 x 53 um. Under the
# placement estimate such a leaf read under 45 ps, but routed through the
# register file it took 80 to 90 um of wire up to M7 and reached 204 ps at SS
# once extracted. The rule is therefore by place, not by estimated slew: a
# leaf buffer whose registers span more than 20 um (width plus height) keeps
# one group of them within 20 um and moves to its centre, and each other group
# gets a copy of the buffer at its own centre, fed from the same net. The
# depth of the tree stays the same. With the clock gates split first (CLOCK
# GATE SPAN), this finds the leaves of the larger gates.
set leaf_limit 20000
set leaf_nets 0
set leaf_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![is_scan_flop [$iterm getInst]]} {
      set sinks {}
      break
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 2} continue
  set groups [leaf_groups $sinks $leaf_limit]
  if {[llength $groups] < 2} continue
  incr leaf_nets
  set input_net [[$inst findITerm A] getNet]
  place_at_centre $inst [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] leaf_copy_[incr leaf_copies]]
    set copy_net [odb::dbNet_create $block leaf_copy_net_$leaf_copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $copy_net
    }
    place_at_centre $copy $group
  }
}
global_connect
estimate_parasitics -placement
puts "LEAF SPAN $leaf_nets register leaves over [expr {$leaf_limit / 1000}] um split, $leaf_copies buffer copies"

# CLOCK NET SLEW
# The tree builder hangs a lone far sink straight on a branch, such as a
# capture clock gate 90 um from the delay buffer that drives it. A clock gate
# or register over 45 um from its driver, or over 45 ps of slew at SS, moves to
# the nearest driver of the same clock domain whose arrival is within 12 ps, if
# that one is at most half as far. Tree buffers stay where they hang, since
# moving one shifts every arrival below it, and so do the SRAMs' own buffers.
# A net still over 50 ps then gets a copy of its buffer for the farther half
# of its sinks, or the next larger buffer or clock gate.
# A copy placed beside its driver left that half's wire as long as before: in
# the 60.48 um fence run, clk_copy_6, a BUFx16f, drove three leaf buffers up to
# 144 um away along the south band, read under 50 ps here and 91.7 ps at SS
# once routed and extracted, and clk_copy_8's leaf buffer 102 um away read
# 61.5 ps, while BUFx12f copies 98 and 100 um from their two sinks stayed
# under 60. So a net of two sinks or more whose farthest sink is over 90 um
# from its driver is split as well, whatever its estimate, and a copy stands
# on the line from its driver to the centre of its sinks, where the longer of
# its input wire and its farthest output wire is least.
proc copy_location {driver_inst moved} {
  lassign [$driver_inst getLocation] dx dy
  set cx 0.0
  set cy 0.0
  foreach sink $moved {
    lassign [[[lindex $sink 0] getInst] getLocation] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set cx [expr {$cx / [llength $moved]}]
  set cy [expr {$cy / [llength $moved]}]
  set best [list $dx $dy]
  set best_cost inf
  for {set step 0} {$step <= 20} {incr step} {
    set px [expr {round($dx + $step / 20.0 * ($cx - $dx))}]
    set py [expr {round($dy + $step / 20.0 * ($cy - $dy))}]
    set cost [expr {abs($px - $dx) + abs($py - $dy)}]
    foreach sink $moved {
      lassign [[[lindex $sink 0] getInst] getLocation] x y
      set cost [expr {max($cost, abs($px - $x) + abs($py - $y))}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $px $py]
    }
  }
  return $best
}

set clock_length_limit 90
proc domain_nets {root} {
  set found {}
  set frontier [list $root]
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

proc pin_distance {iterm driver} {
  lassign [[$iterm getInst] getLocation] x y
  lassign [[$driver getInst] getLocation] dx dy
  return [expr {(abs($x - $dx) + abs($y - $dy)) / 1000.0}]
}

proc clock_domains {} {
  set block [ord::get_db_block]
  set roots [list [[$block findBTerm clk] getNet] [[$block findBTerm hclk] getNet]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend roots [[$inst findITerm GCLK] getNet]
    }
  }
  return [lmap root $roots {domain_nets $root}]
}

set clock_copies 0
set clock_master_sizes {BUFx4 BUFx8 BUFx12 BUFx12f BUFx16f ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  set copied 0
  set resized 0
  foreach nets [clock_domains] {
    set drivers {}
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        lappend drivers [list $net $driver [slow_arrival [$driver getName]]]
      }
    }
    foreach entry $drivers {
      lassign $entry net driver arrival
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set sink [$iterm getInst]
        if {![string match ICG* [[$sink getMaster] getName]] && ![is_scan_flop $sink]} continue
        set distance [pin_distance $iterm $driver]
        if {$distance <= 45 && [get_property [get_pins [$iterm getName]] slew_max] <= 45} continue
        set best ""
        set best_distance [expr {$distance / 2}]
        foreach other $drivers {
          lassign $other other_net other_driver other_arrival
          if {$other_net eq $net || abs($other_arrival - $arrival) > 12} continue
          set other_distance [pin_distance $iterm $other_driver]
          if {$other_distance < $best_distance} {
            set best_distance $other_distance
            set best $other_net
          }
        }
        if {$best ne ""} {
          $iterm disconnect
          $iterm connect $best
          incr moved
        }
      }
    }
  }
  estimate_parasitics -placement

  foreach nets [clock_domains] {
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set sinks {}
      set worst 0.0
      set farthest 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
        set distance [pin_distance $iterm $driver]
        set farthest [expr {max($farthest, $distance)}]
        lappend sinks [list $iterm $distance]
      }
      set long [expr {$farthest > $clock_length_limit && [llength $sinks] >= 2}]
      if {$worst <= 50 && !$long} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {([llength $sinks] >= 4 || $long) && [regexp {^BUFx} [$master getName]]} {
        set copy [odb::dbInst_create $block $master clk_copy_[incr clock_copies]]
        set copy_net [odb::dbNet_create $block clk_copy_net_$clock_copies]
        $copy_net setSigType CLOCK
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
          }
        }
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        set sorted [lsort -real -index 1 $sinks]
        set moved_sinks [lrange $sorted [expr {[llength $sorted] / 2}] end]
        foreach sink $moved_sinks {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $copy_net
        }
        lassign [copy_location $inst $moved_sinks] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts [format "CLOCK SLEW copy %s of %s at (%.1f, %.1f) for %d of %d sinks, farthest %.1f um, %.1f ps" \
          [$copy getName] [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $moved_sinks] \
          [llength $sinks] $farthest $worst]
        incr copied
      } elseif {[regexp {^((?:BUF|ICG)x\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set index [lsearch $clock_master_sizes $size]
        set next [lindex $clock_master_sizes [expr {$index + 1}]]
        if {$index >= 0 && [string range $next 0 2] eq [string range $size 0 2]} {
          $inst swapMaster [[ord::get_db] findMaster ${next}_ASAP7_75t_$vt]
          incr resized
        }
      }
    }
  }
  global_connect
  estimate_parasitics -placement
  puts "CLOCK SLEW round $round: $moved sinks moved to a nearer driver, $copied drivers copied, $resized upsized"
  if {!$moved && !$copied && !$resized} break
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

# SCAN ORDER BY LEAF
# The chains were stitched by location before the tree existed, so that most
# shift paths crossed from one leaf or clock gate to another and about 6,600
# of them took hold buffers here. They are stitched again in the order of the
# tree: clock gates and the leaves below each along a Hilbert curve, the flops
# of a leaf by nearest neighbour. The 15 clk chains stay equal and the hclk
# chain whole, and each chain still ends on a register that no other clock or
# port feeds.
proc curve_index {x y} {
  set side 1024
  set x [expr {min($side - 1, max(0, int($x / 240.0)))}]
  set y [expr {min($side - 1, max(0, int($y / 240.0)))}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc centre {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

proc gate_of {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc nearest_order {insts x y} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    lassign [$inst getLocation] x y
  }
  return $order
}

proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[is_scan_flop $source]} {
      return $source
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

proc count_leaf_crossings {flops} {
  set crossings 0
  foreach inst $flops {
    set source [scan_source $inst]
    if {$source ne "" && [[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr crossings
    }
  }
  return $crossings
}

proc tree_order {flops} {
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves $leaf $inst
  }
  dict for {leaf insts} $leaves {
    dict lappend gates [gate_of $leaf] $leaf
  }
  set gate_keys {}
  dict for {gate gate_leaves} $gates {
    set members {}
    foreach leaf $gate_leaves {
      lappend members {*}[dict get $leaves $leaf]
    }
    lappend gate_keys [list $gate [curve_index {*}[centre $members]]]
  }
  set order {}
  set x 0
  set y 0
  foreach gate_key [lsort -integer -index 1 $gate_keys] {
    set leaf_keys {}
    foreach leaf [dict get $gates [lindex $gate_key 0]] {
      lappend leaf_keys [list $leaf [curve_index {*}[centre [dict get $leaves $leaf]]]]
    }
    foreach leaf_key [lsort -integer -index 1 $leaf_keys] {
      set part [nearest_order [dict get $leaves [lindex $leaf_key 0]] $x $y]
      lappend order {*}$part
      lassign [[lindex $part end] getLocation] x y
    }
  }
  return $order
}

proc settle_end {chain clock} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![receives_from_outside $inst $clock]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "no register of a $clock chain can end it"
}

# The net behind the port buffer that feeds a chain's first scan input.
proc chain_start_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan]
    $iterm connect $net
  }
  return $net
}

# A buffer left without loads goes, and so does the buffer that fed it.
proc sweep_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr ::swept_buffers
  sweep_buffers $input
}

set clk_chains 15
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops([clock_port $inst]) $inst
  }
}
set crossings_before [count_leaf_crossings [concat $scan_flops(clk) $scan_flops(hclk)]]

# A run of port registers, such as the capture SRAMs' input registers, can fill
# a whole chain. Its last place then goes to the next register in the order
# that may end it, and the registers in between move on to the next chain.
proc cut_chain {name remaining length clock} {
  upvar $name rest
  set chain [lrange $remaining 0 [expr {$length - 1}]]
  foreach inst [lreverse $chain] {
    if {![receives_from_outside $inst $clock]} {
      set rest [lrange $remaining $length end]
      return [settle_end $chain $clock]
    }
  }
  for {set index $length} {$index < [llength $remaining]} {incr index} {
    set inst [lindex $remaining $index]
    if {![receives_from_outside $inst $clock]} {
      set rest [concat [lrange $remaining [expr {$length - 1}] [expr {$index - 1}]] [lrange $remaining [expr {$index + 1}] end]]
      return [concat [lrange $chain 0 end-1] [list $inst]]
    }
  }
  error "no register of a $clock chain can end it"
}

set remaining [tree_order $scan_flops(clk)]
set count [llength $remaining]
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $clk_chains}]
  set chains($chain) [cut_chain remaining $remaining [expr {$end - $start}] clk]
  set start $end
}
set chains($clk_chains) [settle_end [tree_order $scan_flops(hclk)] hclk]

set old_nets {}
foreach inst [concat $scan_flops(clk) $scan_flops(hclk)] {
  set iterm [$inst findITerm SI]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}
set swept_buffers 0
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
  set previous [chain_start_net scan_in\[$chain\]]
  foreach inst $chains($chain) {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    lappend old_nets $old
  } else {
    set bterm [$block findBTerm scan_out\[$chain\]]
    $bterm disconnect
    $bterm connect $previous
  }
  puts [format "CHAIN %2d %-4s %5d flops, from %s to %s" $chain [expr {$chain < $clk_chains ? "clk" : "hclk"}] \
    [llength $chains($chain)] [[lindex $chains($chain) 0] getName] [[lindex $chains($chain) end] getName]]
}
foreach net [lsort -unique $old_nets] {
  if {[$net getName] ne "" && [$block findNet [$net getName]] ne "NULL"} {
    sweep_buffers $net
  }
}
set crossings_after [count_leaf_crossings [concat $scan_flops(clk) $scan_flops(hclk)]]
puts "SCAN shift paths between leaves $crossings_before before, $crossings_after after; $swept_buffers buffers left without loads removed"
estimate_parasitics -placement

global_connect
join_fence
detailed_placement

# The legalizer's mirror step and the stage's reports follow in the mirror
# stage (flow/mirror.tcl), in a session of its own.
save_stage 4_1_tree.odb
