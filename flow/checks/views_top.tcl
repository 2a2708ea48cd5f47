source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
open_report views_check_top
set problems {}

# VIEWS
# The technology, one cell library for the site, the block's abstract and
# both timing views, then the pair of channels.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef [file join $views_dir fogbow_iqc.lef]
define_corners slow fast
read_liberty -corner slow [file join $views_dir fogbow_iqc_slow.lib]
read_liberty -corner fast [file join $views_dir fogbow_iqc_fast.lib]
read_verilog [file join [file dirname [info script]] fogbow_pair.v]
link_design fogbow_pair

set block [ord::get_db_block]
set master [[ord::get_db] findMaster fogbow_iqc]
set width [$master getWidth]
set height [$master getHeight]
note [format "LEF: fogbow_iqc %.3f x %.3f um, %d pins" [expr {$width / 1000.0}] [expr {$height / 1000.0}] \
  [llength [$master getMTerms]]]

# TRACKS UNDER EACH ORIENTATION
# Pins on M5 and M7 must land on the chip's tracks, which start from the die
# origin as in the block (M5 0.012 + n 0.048 um, M7 0.016 + n 0.064 um). For
# each orientation, the origins within one common period of both layers
# (0.192 um) that put every pin on a track.
set tracks {M5 {12 48} M7 {16 64}}
set centres {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend centres [list $layer [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}
set on_track {}
foreach orientation {R0 MX MY R180} {
  set origins {}
  for {set origin 0} {$origin < 192} {incr origin} {
    set fits 1
    foreach centre $centres {
      lassign $centre layer x
      lassign [dict get $tracks $layer] offset pitch
      set chip_x [expr {$orientation in {R0 MX} ? $origin + $x : $origin + $width - $x}]
      if {($chip_x - $offset) % $pitch} {
        set fits 0
        break
      }
    }
    if {$fits} {
      lappend origins $origin
    }
  }
  dict set on_track $orientation $origins
  note "$orientation: [expr {[llength $origins] ? "pins on track with the origin at x = [join $origins {, }] nm modulo 192 nm" : "no origin puts every M5 and M7 pin on a track"}]"
}

# The notes allow R0 (N) and MX (FS) and no orientation that mirrors x.
foreach orientation {R0 MX} {
  if {![llength [dict get $on_track $orientation]]} {
    lappend problems "$orientation leaves pins off the tracks"
  }
}
foreach orientation {MY R180} {
  if {[llength [dict get $on_track $orientation]]} {
    lappend problems "$orientation puts the pins on track, which the notes rule out"
  }
}

# PLACEMENT
# Side by side, both R0 with the south edge down, on the 1.728 um grid where
# sites (0.054 um) and both track pitches meet, and on the 2.16 um row grid.
set gap 5.076
set margin 17.28
set x1 [expr {$margin + $width / 1000.0 + $gap}]
set die_width [expr {$x1 + $width / 1000.0 + $margin}]
set die_height [expr {$height / 1000.0 + 2 * 21.6}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
foreach {name x} [list u_channel0 $margin u_channel1 $x1] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setOrigin [expr {round($x * 1000)}] 21600
  $inst setPlacementStatus FIRM
}

# Every pin of both instances on a track of the chip.
# Each signal pin has one shape, so the instance pin's box is that shape.
proc pin_centres {inst layer} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {[[$box getTechLayer] getName] ne $layer} continue
    set rect [$iterm getBBox]
    lappend found [list [$mterm getName] [expr {([$rect xMin] + [$rect xMax]) / 2}]]
  }
  return $found
}
set missed 0
set checked 0
foreach layer {M5 M7} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set xs {}
  foreach x [$grid getGridX] {
    dict set xs $x 1
  }
  foreach inst [$block getInsts] {
    foreach centre [pin_centres $inst $layer] {
      lassign $centre pin x
      incr checked
      if {![dict exists $xs $x]} {
        incr missed
        if {$missed <= 5} {
          lappend problems "[$inst getName]/$pin on $layer at x = [expr {$x / 1000.0}] um is off the chip's tracks"
        }
      }
    }
  }
}
note "placed: u_channel0 at $margin, u_channel1 at [format %.3f $x1] um, both R0 at y = 21.6 um; $checked pins checked, $missed off track"
write_def [file join $checks_dir views_pair.def]

# TIMING
# Functional mode with the outside delays of the integration notes. They
# count from the mean clock arrival at the block's registers, which is taken
# here as the middle of the views' insertion delay: the slow view's for the
# late delays and the fast view's for the early ones. The clocks are
# propagated, so that insertion is not taken off a second time, as it is for
# an ideal clock.
proc insertion {view clock} {
  set handle [open $view]
  set pin ""
  set type ""
  set table ""
  set found {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^pin\("?([^")]+)"?\)} $line -> pin]} {
    } elseif {[regexp {^timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^values\("([-\d.]+)"\)} $line -> value]} {
      if {$pin eq $clock && $table eq "cell_rise"} {
        dict set found $type $value
      }
    } elseif {[regexp {^(\w+)\(} $line -> table]} {
    }
  }
  close $handle
  if {![dict exists $found min_clock_tree_path] || ![dict exists $found max_clock_tree_path]} {
    error "no insertion delay of $clock in $view"
  }
  return [expr {([dict get $found min_clock_tree_path] + [dict get $found max_clock_tree_path]) / 2.0}]
}
foreach clock {clk hclk} {
  set late($clock) [insertion [file join $views_dir fogbow_iqc_slow.lib] $clock]
  set early($clock) [insertion [file join $views_dir fogbow_iqc_fast.lib] $clock]
  note [format "%s insertion, middle of the views: %.1f ps slow, %.1f ps fast" $clock $late($clock) $early($clock)]
}
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
proc budget {clock ports late_delay direction} {
  set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
  set sign [expr {$direction eq "in" ? 1 : -1}]
  $command -clock $clock -max [expr {$late_delay + $sign * $::late($clock)}] $ports
  $command -clock $clock -min [expr {$sign * $::early($clock)}] $ports
}
budget clk [get_ports smp*] 400 in
budget clk [get_ports tap_*] 450 out
budget hclk [get_ports {hsel* haddr* htrans* hwrite hsize* hready hwdata* hresetn}] 1000 in
budget hclk [get_ports {hreadyout* hresp* hrdata* irq*}] 1000 out
set_load 5 [all_outputs]

set figures {}
foreach corner {slow fast} {
  foreach side {max min} {
    set worst {}
    foreach inst {u_channel0 u_channel1} {
      set ends [find_timing_paths -corner $corner -path_delay $side -to [get_pins $inst/*] -group_path_count 1]
      if {![llength $ends]} {
        lappend problems "no $side check at the pins of $inst at $corner"
        continue
      }
      dict set worst $inst [get_property [lindex $ends 0] slack]
    }
    if {[dict size $worst] == 2} {
      lassign [dict values $worst] first second
      if {abs($first - $second) > 0.05} {
        lappend problems [format "%s %s slack differs between the channels: %.1f and %.1f ps" $corner $side $first $second]
      }
      if {"$corner $side" in {"slow max" "fast min"}} {
        lappend figures [format "%s %s %+.1f ps" $corner [dict get {max setup min hold} $side] $first]
      }
    }
  }
}
report_checks -corner slow -path_delay max -digits 1
report_checks -corner fast -path_delay min -digits 1
# Slow hold and fast setup mix the corners' insertion delays and are not given.
note "worst slack at the block pins, both channels alike: [join $figures {, }]"

foreach problem [lrange $problems 0 19] {
  note "problem: $problem"
}
set text "two instances linked and placed, pins on track ($checked), [join $figures {, }]"
if {[llength $problems]} {
  verdict FAIL "[llength $problems] problems, first: [lindex $problems 0]; $text"
}
verdict PASS $text
