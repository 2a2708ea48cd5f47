source [file join [file dirname [info script]] setup.tcl]
load_stage 2_7_scan.odb

set block [ord::get_db_block]
lassign [core_box] core_x core_y core_right core_top

# PORT REGISTERS
# Each sample input register and each tap register goes within 10 um of its pin,
# in the rows along the south edge, before global placement. They stay fixed
# through placement, so that the placer builds the rest around them.
# The rows of the band of tap registers, under the solver fence, with the
# sites that taps and end caps hold.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] / 1000.0}]
  if {$y + 0.27 - $core_y <= $tap_band + 1e-6} {
    lappend rows [list $row $y [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
  }
}
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
  }
}

set placed 0
set farthest 0.0
set wanted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match smp_* $name] && ![string match tap_* $name]} continue
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2000.0}]
  foreach flop [port_flops [$bterm getNet] [string match smp_* $name]] {
    lappend wanted [list $pin_x $flop]
  }
}

set cursor {}
foreach entry [lsort -real -index 0 $wanted] {
  lassign $entry pin_x flop
  set width [expr {[[$flop getMaster] getWidth] / 1000.0}]
  set best ""
  foreach candidate $rows {
    lassign $candidate row y west east
    set x [expr {max($west, [dict exists $cursor $row] ? [dict get $cursor $row] : $west,
                     $core_x + [snap_x [expr {$pin_x - $width / 2 - $core_x}]])}]
    set key [expr {round($y * 1000)}]
    if {[dict exists $blocked $key]} {
      foreach span [lsort -real -index 0 [dict get $blocked $key]] {
        lassign $span from to
        if {$x < $to && $x + $width > $from} {
          set x $to
        }
      }
    }
    if {$x + $width > $east} continue
    set distance [expr {abs($x + $width / 2 - $pin_x) + ($y - $core_y) + 0.135}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $x $y]
    }
  }
  if {$best eq "" || [lindex $best 0] > 10.0} {
    error "no room within 10 um of its pin for [$flop getName]"
  }
  lassign $best distance row x y
  dict set cursor $row [expr {$x + $width}]
  $flop setOrient [$row getOrient]
  $flop setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $flop setPlacementStatus FIRM
  set farthest [expr {max($farthest, $distance)}]
  incr placed
}
puts [format "PORTS %d port registers placed, the farthest %.2f um from its pin" $placed $farthest]

save_stage 2_8_ports.odb
