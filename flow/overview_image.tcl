read_db $::env(FLOW_DIR)/$::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]

# FLOORPLAN ONLY
# Wires and fill would hide the macros and the solver fence.
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Scan Nets/Analog} {
  gui::set_display_controls $control visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# PIN GROUPS
# Each group of ports is marked along its edge by a ruler from its first pin
# to its last.
proc pin_span {pattern} {
  set xs {}
  set ys {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      }
    }
  }
  if {![llength $xs]} {
    error "no port matches $pattern"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

set groups {
  {^smp_}                         "samples and frame"   1.0
  {^tap_}                         "taps"                1.0
  {^(h[a-z]+|irq)$|^h[a-z]+\[}    "AHB and irq"         -1.0
  {^(clk|hclk|rst_n|hresetn)$}    "clocks and resets"   -8.0
}
foreach {pattern text offset} $groups {
  lassign [pin_span $pattern] x0 x1
  set y [expr {$offset > 0 ? $offset : $height + $offset}]
  gui::add_ruler $x0 $y [expr {max($x1, $x0 + 1.0)}] $y $text
}
lassign [pin_span {^(scan_|test_)}] x0 x1
gui::add_label [expr {$x0 + 10.0}] [expr {$height - 5.0}] "test ports"
gui::add_label [expr {$x1 - 10.0}] [expr {$height - 5.0}] "test ports"

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    gui::add_label [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
      "[$region getName] fence"
  }
}

save_image -width 1000 -area [list 0 0 $width $height] $::env(IMAGE)
