source [file join [file dirname [info script]] setup.tcl]
load_stage 2_2_macros.odb

set block [ord::get_db_block]
lassign [core_box] core_x core_y core_right core_top
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# PIN ORDER
set order {}
set handle [open flow/pins.order]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 4} {
    error "flow/pins.order: cannot read '$line'"
  }
  lassign $line side group layer pin
  dict lappend order $side,$group [list $layer $pin]
}
close $handle

# SPANS
# Each group of pins is spread evenly over its own span of the edge, in order.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend capture_edges [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]
  }
}
set capture_edges [lsort -real $capture_edges]
set sample_west [lindex $capture_edges 0]
set sample_east [lindex $capture_edges end]
set middle [expr {$die_width / 2}]

# The sample rails sit under their SRAM pairs and the taps over the east half.
# North, the test ports take both ends, AHB the west half and the clocks and
# resets the middle.
set spans [dict create \
  south,sample [list $sample_west $sample_east] \
  south,tap [list [expr {$middle + 2}] [expr {$core_right - 2}]] \
  north,ahb [list [expr {$core_x + 0.12 * $die_width}] [expr {$middle - 8}]] \
  north,clock [list [expr {$middle - 2}] [expr {$middle + 2}]]]

set tracks [dict create M5 {0.012 0.048} M7 {0.016 0.064}]
set widths [dict create M5 0.024 M7 0.032]
set pin_length 0.4

# STRAP KEEP-OUTS
# The M7 supply straps of the grid run to the die edge, a VDD and VSS pair
# every 10.8 um from 2.0 um into the core, 0.544 um wide and 0.256 um apart.
# An M7 pin on one shorts to it, and the router can't mend that. Each pair and
# 0.1 um either side is kept free of pins.
set keepouts {}
for {set x [expr {$core_x + 2.0}]} {$x < $die_width} {set x [expr {$x + 10.8}]} {
  lappend keepouts [list [expr {$x - 0.272 - 0.1}] [expr {$x + 0.8 + 0.272 + 0.1}]]
}

proc blocked {x half_width} {
  foreach keepout $::keepouts {
    if {$x + $half_width > [lindex $keepout 0] && $x - $half_width < [lindex $keepout 1]} {
      return 1
    }
  }
  return 0
}

# The pins of a group are spread evenly over the free length of its span, in
# order, and an M7 pin that snaps onto a keep-out moves to the next free track.
proc free_to_real {offset west} {
  set x $west
  foreach keepout $::keepouts {
    lassign $keepout from to
    if {$to <= $x} continue
    if {$from > $x + $offset} break
    set offset [expr {$offset - max(0, $from - $x)}]
    set x $to
  }
  return [expr {$x + $offset}]
}

proc place_group {pins west east y} {
  global tracks widths pin_length keepouts
  set free [expr {$east - $west}]
  foreach keepout $keepouts {
    lassign $keepout from to
    set free [expr {$free - max(0, min($to, $east) - max($from, $west))}]
  }
  set count [llength $pins]
  set step [expr {$free / $count}]
  set index 0
  foreach entry $pins {
    lassign $entry layer pin
    lassign [dict get $tracks $layer] offset pitch
    set x [free_to_real [expr {($index + 0.5) * $step}] $west]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    set half_width [expr {[dict get $widths $layer] / 2}]
    while {$layer eq "M7" && [blocked $x $half_width]} {
      set x [expr {$x + $pitch}]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
      -pin_size [list [dict get $widths $layer] $pin_length] -force_to_die_boundary
    incr index
  }
}

foreach key [dict keys $spans] {
  lassign [split $key ,] side group
  set y [expr {$side eq "south" ? $pin_length / 2 : $die_height - $pin_length / 2}]
  place_group [dict get $order $key] {*}[dict get $spans $key] $y
}

# TEST PORTS
# scan_en and scan_in at the west end of the north edge, scan_out at the east end.
set inputs {}
set outputs {}
foreach entry [dict get $order north,test] {
  if {[string match scan_out* [lindex $entry 1]]} {
    lappend outputs $entry
  } else {
    lappend inputs $entry
  }
}
place_group $inputs [expr {$core_x + 2}] [expr {$core_x + 2 + 0.4 * [llength $inputs]}] \
  [expr {$die_height - $pin_length / 2}]
place_group $outputs [expr {$core_right - 2 - 0.4 * [llength $outputs]}] [expr {$core_right - 2}] \
  [expr {$die_height - $pin_length / 2}]

save_stage 2_3_pins.odb
