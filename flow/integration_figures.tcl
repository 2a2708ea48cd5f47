set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_db $flow_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $flow_dir/final.spef
}
read_strict_sdc constraints/func.sdc
set block [ord::get_db_block]
set output [open $flow_dir/integration_figures.txt w]

proc figure {line} {
  puts $line
  puts $::output $line
}

figure "Figures of [file normalize $flow_dir/final.odb], func constraints, extracted parasitics"

# CLOCK INSERTION
# By corner: the mean over every register clock pin and the range over the
# port registers, midway between early and late arrival, in ps.
set port_pins [port_register_clock_pins]
foreach clock {clk hclk} {
  dict for {corner pins} [clock_arrivals $clock] {
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_values {}
    foreach pin $port_pins {
      if {[dict exists $pins $pin]} {
        lappend port_values [dict get $pins $pin]
      }
    }
    figure [format "insertion %s %s: mean %.1f ps over %d registers (%.1f to %.1f), port registers %.1f to %.1f ps (%d)" \
      $clock [dict get {slow SS fast FF} $corner] $mean [llength $values] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values] \
      [llength $port_values]]
  }
}

# CLOCK PIN SLEW
# The slowest transition at a register or macro clock pin over both corners,
# which is the slow corner's.
set worst 0.0
set count 0
foreach pin [sta::all_registers -clock_pins] {
  incr count
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
figure [format "clock pin slew: at most %.1f ps over %d clock pins, both corners" $worst $count]
foreach port {clk hclk} {
  figure [format "clock port %s: transition %.1f ps from the constraints' driver, both corners" $port \
    [get_property [get_ports $port] slew_max]]
}

# SUPPLY PINS
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set xs {}
  set widths {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] - [$box yMin] > 1000} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        lappend widths [expr {([$box xMax] - [$box xMin]) / 1000.0}]
      }
    }
  }
  set xs [lsort -real $xs]
  figure [format "supply %s: %d M7 straps %.3f um wide, first at x = %.3f um, pitch %.3f um" $name [llength $xs] \
    [lindex $widths 0] [lindex $xs 0] [expr {[llength $xs] > 1 ? [lindex $xs 1] - [lindex $xs 0] : 0}]]
}

# CELLS
set counts {LVT 0 SLVT 0 RVT 0}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
    incr total
  }
}
figure [format "cells: %d placed, LVT %d, SLVT %d (%.1f%%), RVT %d" $total [dict get $counts LVT] \
  [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $total}] [dict get $counts RVT]]
close $output
