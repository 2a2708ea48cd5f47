source [file join [file dirname [info script]] setup.tcl]

set failures {}
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}

proc open_block {odb} {
  global flow_dir
  set db [odb::dbDatabase_create]
  odb::read_db $db $flow_dir/$odb
  return [[$db getChip] getBlock]
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc area_of {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# FLOORPLAN
set block [open_block 2_1_floorplan.odb]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of [$inst getMaster]]}]
}
set utilization [expr {100 * $used / ($core_width * $core_height)}]
check {abs($core_width - 227.34) < 0.0005 && abs($core_height - 113.67) < 0.0005} \
  [format "core %.3f x %.3f um (227.340 x 113.670 um as frozen at 52%%)" $core_width $core_height]
check {$utilization >= 46 && $utilization <= 52.5} \
  [format "utilization at the floorplan %.2f%% (46 to 52.5%% wanted)" $utilization]

# SOLVER FENCE
set block [open_block 2_7_scan.odb]
set region [$block findRegion solver]
check {$region ne "NULL" && [$region getRegionType] eq "EXCLUSIVE"} "solver fence exists"
set box [lindex [$region getBoundaries] 0]
set fence_area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
set members [[$block findGroup solver] getInsts]
set member_area 0.0
foreach inst $members {
  set member_area [expr {$member_area + [area_of [$inst getMaster]]}]
}
set density [expr {100 * $member_area / $fence_area}]
check {abs([microns [$box getDX]] - 60.480) < 0.0005} \
  [format "solver fence %.3f um wide (60.480 um as set)" [microns [$box getDX]]]
check {$density >= 42 && $density <= 60 && [llength $members] >= 24000} \
  [format "solver fence holds %d cells at %.1f%% (at least 24,000 cells at 42 to 60%% wanted)" [llength $members] $density]

# PLACED DESIGN
set block [open_block 3_3_place.odb]
set core [$block getCoreArea]
set die [$block getDieArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# MACROS
# Orientation, place and halo of each macro, and no row in a halo.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x128"} {
    set rail [capture_rail $name]
    set capture($rail) $box
    set wanted [expr {$rail in {xi yi} ? "MY" : "R0"}]
  } else {
    set wanted MY
    if {$master eq "fakeram_256x64"} {
      set preamble $box
    } else {
      lappend banks $box
    }
  }
  check {[$inst getOrient] eq $wanted} "$name is $wanted"
  set halo [$inst getHalo]
  check {$halo ne "NULL" && [$halo xMin] == 2000 && [$halo yMin] == 2000 && [$halo xMax] == 2000 && [$halo yMax] == 2000} \
    "$name has a 2 um halo"
  set inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + 2000 && [$box xMin] - 2000 < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + 2000 && [$box yMin] - 2000 < [$row_box yMax]} {
      incr inside
    }
  }
  check {$inside == 0} "no row enters the halo of $name"
}
check {[$capture(xi) xMax] < [$capture(xq) xMin] && [$capture(xq) xMax] < [$capture(yi) xMin] &&
       [$capture(yi) xMax] < [$capture(yq) xMin] && [$capture(yq) xMax] < $middle} \
  "capture SRAMs XI, XQ, YI, YQ from the west edge, in the west half"
check {[$capture(xq) xMin] - [$capture(xi) xMax] >= 11000 && [$capture(yq) xMin] - [$capture(yi) xMax] >= 11000} \
  "12 um channels inside each capture pair"
check {[$capture(xi) yMin] - [$core yMin] >= 10000} "band of at least 10 um under the capture SRAMs"
check {[$core yMax] - [$preamble yMax] < 2160 && [$preamble xMin] > [$capture(yq) xMax]} \
  "preamble SRAM on the north edge, east of the capture SRAMs"
set fence_west [[lindex [[$block findRegion solver] getBoundaries] 0] xMin]
foreach bank $banks {
  check {[$bank xMin] > [$preamble xMax] && [$bank xMax] < $fence_west} "bank between the lane array and the solver fence"
}

# PINS
# Side, layer and order of every pin as the pin order file gives them.
set order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/pins.order"}]
set handle [open $order_file]
set last(south) -1
set last(north) -1
set missing 0
set misplaced 0
set unordered 0
set listed 0
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 4} {
    check 0 "$order_file: cannot read '$line'"
    continue
  }
  lassign $line side group layer pin
  incr listed
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    incr missing
    continue
  }
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set on_side [expr {$side eq "south" ? [$shape yMin] == [$die yMin] : [$shape yMax] == [$die yMax]}]
  if {!$on_side || [[$shape getTechLayer] getName] ne $layer} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "      $pin is not on the $side edge on $layer"
    }
  }
  if {$x <= $last($side)} {
    incr unordered
    if {$unordered <= 5} {
      puts "      $pin is west of the pin before it"
    }
  }
  set last($side) $x
  if {$group eq "sample" && ($x < [$capture(xi) xMin] || $x > [$capture(yq) xMax])} {
    incr misplaced
  }
  if {$group eq "tap" && $x < $middle} {
    incr misplaced
  }
}
close $handle
set signal_ports [llength [lsearch -all -not [lmap bterm [$block getBTerms] {$bterm getSigType}] {[PG]*}]]
check {$listed == $signal_ports} "$order_file lists all $signal_ports signal ports"
check {$missing == 0} "every listed port has a pin ($missing without)"
check {$misplaced == 0} "every pin on its side, layer and span ($misplaced off)"
check {$unordered == 0} "pins in order from west to east ($unordered out of order)"

# PORT REGISTERS
# Each sample input register and tap register within 10 um of its pin.
set far 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match smp_* $name] && ![string match tap_* $name]} continue
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  foreach flop [port_flops [$bterm getNet] [string match smp_* $name]] {
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - [$shape yMin])}]
    incr counted
    if {$distance > 10000} {
      incr far
    }
  }
}
check {$counted == 1089 && $far == 0} "$counted port registers, $far of them over 10 um from their pins"

# SCAN CHAINS
# Traced from each scan_in port through SI and QN, and through the buffers that
# port buffering and repair put on the way, to its scan_out port.
proc next_in_chain {net} {
  set flops {}
  set ports {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $ports]
}

# The nets of the scan_en buffer tree.
set enable_nets {}
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $enable_nets $net]} continue
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}

set in_chain {}
set lengths {}
set wrong_enable 0
set most [llength [$block getInsts]]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set clocks {}
  set length 0
  set last_flop ""
  set ends 0
  while {$length <= $most} {
    lassign [next_in_chain $net] flops ports
    if {[llength $flops] != 1} {
      set ends [expr {[llength $flops] == 0 && "scan_out\[$chain\]" in $ports}]
      break
    }
    set flop [lindex $flops 0]
    incr length
    dict set in_chain $flop 1
    lappend clocks [clock_port $flop]
    if {![dict exists $enable_nets [[$flop findITerm SE] getNet]]} {
      incr wrong_enable
    }
    set last_flop $flop
    set net [[$flop findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain < 15 ? "clk" : "hclk"}]
  check {$ends && $clocks eq $wanted} "chain $chain runs from scan_in to scan_out on $wanted, $length flops"
  if {$last_flop ne ""} {
    check {![receives_from_outside $last_flop $wanted]} "chain $chain ends on a register that no other clock or port feeds"
  }
  if {$chain < 15} {
    lappend lengths $length
  }
}
check {$wrong_enable == 0} "SE of every chained flop on scan_en ($wrong_enable not)"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check {$longest - $shortest <= 1} "clk chains of $shortest to $longest flops, within one"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
check {[dict size $in_chain] == $scan_flops} "every one of $scan_flops scan flops is in a chain"

# ROUTING LAYERS
set handle [open flow/config.mk]
set settings [read $handle]
close $handle
check {[regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M7\s*$} $settings]} "MAX_ROUTING_LAYER is M7 in flow/config.mk"
set high 0
foreach script [glob flow/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {![string match #* [string trim $line]] && [regexp {\mM[89]\M} $line]} {
      incr high
      puts "      $script: $line"
    }
  }
  close $handle
}
check {$high == 0} "no flow command names a layer above M7"
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > 7} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        incr above
      }
    }
  }
}
check {$above == 0} "no pin or supply wire above M7 ($above found)"

# VERDICT
if {[llength $failures]} {
  error "[llength $failures] floorplan and scan checks failed"
}
puts "CHECK floorplan and scan targets met"
