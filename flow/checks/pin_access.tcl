# PIN ACCESS AT THE CHIP
# Two instances of the block's LEF view, placed side by side in R0 as the
# integration notes allow, with every block pin wired by OpenROAD's global
# and detailed router to a port of the pair straight across the channel at
# the die edge. Nets that both channels share (clocks, resets, scan_en and
# the AHB inputs) run along the channel to the second instance. The router
# reaches each pin only through the cut-out that the LEF leaves around it.
# It fails on the router stopping, on any net left unrouted and on any marker
# of the router's own rule check, which counts a chip wire on the block's
# obstructions (M1 to M7 outside the cut-outs) as a short. The router's rules
# are not the sign-off deck: this is the router's view of the pins.
source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [ord::thread_count]
open_report views_check_access
set problems {}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef [file join $views_dir fogbow_iqc.lef]
read_verilog [file join [file dirname [info script]] fogbow_pair.v]
link_design fogbow_pair

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster fogbow_iqc]
set width [$master getWidth]
set height [$master getHeight]

# PLACEMENT, as in the views check: both R0 on the 1.728 um grid, a channel
# of 21.6 um to the die edge on the south and the north.
set gap 5.076
set margin 17.28
set channel 21.6
set x1 [expr {$margin + $width / double($dbu) + $gap}]
set die_width [expr {$x1 + $width / double($dbu) + $margin}]
set die_height [expr {$height / double($dbu) + 2 * $channel}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
foreach {name x} [list u_channel0 $margin u_channel1 $x1] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setOrigin [expr {round($x * $dbu)}] [expr {round($channel * $dbu)}]
  $inst setPlacementStatus FIRM
}
# The rows are not needed: nothing else is placed.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# PORTS
# Each port of the pair sits on the die edge straight across from the first
# block pin on its net, on that pin's layer and with its width.
set placed 0
set south_edge [expr {round($channel * $dbu)}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set target {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq "u_channel0" || ![llength $target]} {
      set target $iterm
      if {[[$iterm getInst] getName] eq "u_channel0"} break
    }
  }
  if {![llength $target]} {
    lappend problems "port [$bterm getName] drives no block pin"
    continue
  }
  set box [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set rect [$target getBBox]
  set x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
  set pin_width [expr {([$rect xMax] - [$rect xMin]) / double($dbu)}]
  set y [expr {[$rect yMin] <= $south_edge ? 0.2 : $die_height - 0.2}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $pin_width 0.4] \
    -force_to_die_boundary
  incr placed
}
note "placed $placed ports across the channel from their block pins; die [format "%.3f x %.3f" $die_width $die_height] um"

# ROUTING
# The chip's signal layers up to M7, as the block's pins are on M5 and M7.
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.3
set drc_report [file join $checks_dir views_check_access_drc.rpt]
if {[catch {
  global_route -verbose
  set_thread_count $threads
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
} message]} {
  lappend problems "the router stopped: $message"
}

# UNROUTED NETS
set nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  lappend problems "[llength $unrouted] of $nets nets unrouted, first [lindex $unrouted 0]"
}

# MARKERS of the router's rule check
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  while {[gets $handle line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $handle
} else {
  lappend problems "no rule check report from the router"
}
if {$markers} {
  lappend problems "$markers markers in the router's rule check"
}

write_def [file join $checks_dir views_check_access.def]
foreach problem [lrange $problems 0 19] {
  note "problem: $problem"
}
set text "$nets nets to two instances, [expr {$nets - [llength $unrouted]}] routed, $markers router markers"
if {[llength $problems]} {
  verdict FAIL "[llength $problems] problems, first: [lindex $problems 0]; $text"
}
verdict PASS $text
