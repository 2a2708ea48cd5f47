# CELL AREA BY ORIGIN
# Standard cells of one database (ODB, a file name under FLOW_DIR or a path)
# by what put them in, read from the names that the flow's stages give:
# hold repair (holdN), port buffers (inputN, outputN), the clock tree and its
# fixes (clkbuf_, delaybuf_, leaf_copy_, clk_, hclk_delay_, sram_clkbuf_,
# sram_clkrep_), the clock-gate clones of the
# tree stage (gate_clone_), placement repair (placeN), slew and wire repair
# (wireN, load_slewN), other repair buffers (rebufferN, splitN) and, for the
# rest, the synthesized logic with its scan swap and resizing. Tap and
# boundary cells are counted apart. The SRAMs are left out.
read_db [expr {[file exists $::env(ODB)] ? $::env(ODB) : "$::env(FLOW_DIR)/$::env(ODB)"}]
set block [ord::get_db_block]
set classes {
  hold {^hold(_scan_)?\d+$}
  ports {^(input|output)\d+$}
  clock_tree {^(clkbuf_|delaybuf_|leaf_copy_|clk_|hclk_delay_|sram_clkbuf_|sram_clkrep_)}
  gate_clones {^gate_clone_}
  placement_repair {^place\d+$}
  slew_wire_repair {^(wire|load_slew)\d+$}
  timing_repair {^(rebuffer|split)\d+$}
  taps_boundary {^(TAP_|PHY_EDGE_)}
}
set order [concat [dict keys $classes] logic]
foreach class $order {
  dict set count $class 0
  dict set area $class 0.0
}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [lindex [split [$inst getName] /] end]
  set found logic
  dict for {class pattern} $classes {
    if {[regexp $pattern $name]} {
      set found $class
      break
    }
  }
  dict incr count $found
  dict set area $found [expr {[dict get $area $found] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total_count 0
set total_area 0.0
puts "AREA $::env(ODB)"
puts [format "%-18s %8s %10s" origin cells um2]
foreach class $order {
  puts [format "%-18s %8d %10.1f" $class [dict get $count $class] [dict get $area $class]]
  if {$class ne "taps_boundary"} {
    incr total_count [dict get $count $class]
    set total_area [expr {$total_area + [dict get $area $class]}]
  }
}
puts [format "%-18s %8d %10.1f" "total (no taps)" $total_count $total_area]
