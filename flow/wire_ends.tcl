# SHORT WIRE ENDS
# detailed_route writes a segment shorter than half the wire width with no
# extension at its end as a path of its own. extract_parasitics orders each
# net's wire into long paths and joins such a segment onto the run before it,
# as on M2 in ( 200925 20943 ) VIA23 ( 200640 * ) ( 200637 * 0 ), and a database
# saved after an extraction keeps that form. The database draws every segment
# with its own extensions, so this wire still ends at 200631 by the default
# extension of ( 200640 * ). The DEF reader of the GDS streaming draws the run as
# one path with the extensions of its end points, ends it at 200637, and the GDS
# misses the rest. Each such end is written again without the short segment,
# the point before it taking the extension that gives the same shape, and the
# union of each rewritten net's shapes must not change. An end that cannot be
# rewritten so stops the flow.

proc wire_ops {wire} {
  set names [dict create \
    $::odb::dbWireDecoder_PATH path $::odb::dbWireDecoder_JUNCTION junction \
    $::odb::dbWireDecoder_SHORT short $::odb::dbWireDecoder_VWIRE vwire \
    $::odb::dbWireDecoder_POINT point $::odb::dbWireDecoder_POINT_EXT point_ext \
    $::odb::dbWireDecoder_VIA via $::odb::dbWireDecoder_TECH_VIA techvia \
    $::odb::dbWireDecoder_RECT rect $::odb::dbWireDecoder_ITERM iterm \
    $::odb::dbWireDecoder_BTERM bterm $::odb::dbWireDecoder_RULE rule]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch [dict get $names $code] {
      path {
        lappend ops [list path $id [$decoder getLayer] [$decoder getWireType]]
      }
      junction {
        lappend ops [list junction $id [$decoder getJunctionValue] [$decoder getWireType] [$decoder getLayer]]
      }
      short - vwire {
        lappend ops [list [dict get $names $code] $id [$decoder getJunctionValue] [$decoder getWireType] \
          [$decoder getLayer]]
      }
      point {
        lappend ops [list point $id {*}[$decoder getPoint] {}]
      }
      point_ext {
        lappend ops [list point $id {*}[$decoder getPoint_ext]]
      }
      via {
        lappend ops [list via $id [$decoder getVia] [$decoder getLayer]]
      }
      techvia {
        lappend ops [list techvia $id [$decoder getTechVia] [$decoder getLayer]]
      }
      rect {
        # getRect has no Tcl binding, so the offsets are read from the wire.
        lappend ops [list rect $id {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      }
      iterm {
        lappend ops [list iterm $id [$decoder getITerm]]
      }
      bterm {
        lappend ops [list bterm $id [$decoder getBTerm]]
      }
      rule {
        lappend ops [list rule $id]
      }
    }
  }
  return $ops
}

# Runs of points on one layer, each as {layer ends_at_via vertices}, a vertex
# being {x y ext op_index from_via}. A run after a via starts at the via's
# point, which takes the extension of a point written again there.
proc wire_runs {ops} {
  set runs {}
  set run {}
  set layer NULL
  set x 0
  set y 0
  set index 0
  foreach op $ops {
    switch [lindex $op 0] {
      path - junction - short - vwire {
        if {[llength $run]} {
          lappend runs [list $layer 0 $run]
        }
        set run {}
        set layer [lindex $op [expr {[lindex $op 0] eq "path" ? 2 : 4}]]
      }
      via - techvia {
        lappend runs [list $layer 1 $run]
        set layer [lindex $op 3]
        set run [list [list $x $y {} $index 1]]
      }
      point {
        lassign $op kind id point_x point_y ext
        if {[llength $run] == 1 && [lindex $run 0 4] && $point_x == $x && $point_y == $y} {
          set run [list [list $x $y $ext $index 0]]
        } else {
          lappend run [list $point_x $point_y $ext $index 0]
        }
        set x $point_x
        set y $point_y
      }
    }
    incr index
  }
  if {[llength $run]} {
    lappend runs [list $layer 0 $run]
  }
  return $runs
}

# The first short end of a wire, as {layer x y reason ops}: ops rewritten, or
# empty with the reason why not. Empty when the wire has none.
proc short_end {ops} {
  set referenced {}
  foreach op $ops {
    if {[lindex $op 0] in {junction short vwire}} {
      dict set referenced [lindex $op 2] 1
    }
  }
  foreach run [wire_runs $ops] {
    lassign $run layer ends_at_via vertices
    set last [expr {[llength $vertices] - 1}]
    if {$last < 2} continue
    set half [expr {[$layer getWidth] / 2.0}]
    foreach side {begin end} {
      if {$side eq "begin"} {
        lassign {0 1 2} end next far
      } else {
        set end $last
        set next [expr {$last - 1}]
        set far [expr {$last - 2}]
      }
      lassign [lindex $vertices $end] end_x end_y end_ext end_index
      lassign [lindex $vertices $next] next_x next_y next_ext next_index
      lassign [lindex $vertices $far] far_x far_y
      set length [expr {abs($end_x - $next_x) + abs($end_y - $next_y)}]
      set end_reach [expr {$end_ext eq "" ? $half : $end_ext}]
      if {$length >= $half || $end_reach >= $half} continue
      set next_reach [expr {$next_ext eq "" ? $half : $next_ext}]

      # Only a straight run can take the short segment into an extension.
      set straight [expr {$length > 0 && ($end_x == $next_x && $next_x == $far_x
        && ($end_y - $next_y) * ($next_y - $far_y) > 0 || $end_y == $next_y && $next_y == $far_y
        && ($end_x - $next_x) * ($next_x - $far_x) > 0)}]
      set reason ""
      if {!$straight} {
        set reason "not straight"
      } elseif {$side eq "end" && $ends_at_via} {
        set reason "ends at a via"
      }
      if {$side eq "begin"} {
        # The point after the start goes, and the start takes its reach back.
        set keep $end_index
        set drop $next_index
        set reach [expr {max($end_reach, $next_reach - $length)}]
        set shift_x [expr {$next_x - $end_x}]
        set shift_y [expr {$next_y - $end_y}]
      } else {
        set keep $next_index
        set drop $end_index
        set reach [expr {max($next_reach, $length + $end_reach)}]
        set shift_x [expr {$end_x - $next_x}]
        set shift_y [expr {$end_y - $next_y}]
      }
      if {$reason eq "" && [dict exists $referenced [lindex $ops $drop 1]]} {
        set reason "a branch starts at the short segment"
      }
      if {$reason ne ""} {
        return [list $layer $end_x $end_y $reason {}]
      }
      return [list $layer $end_x $end_y "" [drop_point $ops $keep $drop $reach $half $shift_x $shift_y]]
    }
  }
  return {}
}

# Drops the point at op index drop, gives the point at keep its new reach, and
# moves the terminals and patches written after the dropped point onto it.
proc drop_point {ops keep drop reach half shift_x shift_y} {
  set ext [expr {$reach == $half ? "" : int($reach)}]
  lset ops $keep 4 $ext
  set kept_terms {}
  for {set index [expr {$keep + 1}]} {$index < $drop} {incr index} {
    if {[lindex $ops $index 0] in {iterm bterm}} {
      lappend kept_terms [lindex $ops $index 2]
    }
  }
  set result [lrange $ops 0 [expr {$drop - 1}]]
  for {set index [expr {$drop + 1}]} {$index < [llength $ops]} {incr index} {
    set op [lindex $ops $index]
    switch [lindex $op 0] {
      rect {
        lassign $op kind id x1 y1 x2 y2
        lappend result [list rect $id [expr {$x1 + $shift_x}] [expr {$y1 + $shift_y}] \
          [expr {$x2 + $shift_x}] [expr {$y2 + $shift_y}]]
      }
      iterm - bterm {
        if {[lindex $op 2] ni $kept_terms} {
          lappend result $op
        }
      }
      default {
        break
      }
    }
  }
  return [concat $result [lrange $ops $index end]]
}

# Point properties go back as 0. They only tie points to extracted RC
# segments, and extraction comes after this step.
proc encode_wire {wire ops} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  for {set index 0} {$index < [llength $ops]} {incr index} {
    set op [lindex $ops $index]
    switch [lindex $op 0] {
      path {
        $encoder newPath [lindex $op 2] [lindex $op 3]
      }
      junction {
        set start [lindex $ops [incr index]]
        if {[lindex $start 0] ne "point"} {
          error "a branch that does not start with its point"
        }
        set junction [dict get $ids [lindex $op 2]]
        if {[lindex $start 4] eq ""} {
          $encoder newPath $junction [lindex $op 3]
        } else {
          $encoder newPathExt $junction [lindex $start 4] [lindex $op 3]
        }
      }
      short {
        $encoder newPathShort [dict get $ids [lindex $op 2]] [lindex $op 4] [lindex $op 3]
      }
      vwire {
        $encoder newPathVirtualWire [dict get $ids [lindex $op 2]] [lindex $op 4] [lindex $op 3]
      }
      point {
        lassign $op kind id x y ext
        if {$ext eq ""} {
          dict set ids $id [$encoder addPoint $x $y]
        } else {
          dict set ids $id [$encoder addPoint $x $y $ext]
        }
      }
      via {
        dict set ids [lindex $op 1] [$encoder addVia [lindex $op 2]]
      }
      techvia {
        dict set ids [lindex $op 1] [$encoder addTechVia [lindex $op 2]]
      }
      rect {
        $encoder addRect {*}[lrange $op 2 5]
      }
      iterm {
        $encoder addITerm [lindex $op 2]
      }
      bterm {
        $encoder addBTerm [lindex $op 2]
      }
      rule {
        error "a wire with a non-default rule"
      }
    }
  }
  $encoder end
}

# The decoder skips mask colours (opcodes 16 and 17 of odb's wire format), so a
# coloured wire is not written again.
proc has_colours {wire} {
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) in {16 17} && [$wire getData $index] != 0} {
      return 1
    }
  }
  return 0
}

# Wire segments by layer, and vias by name, as boxes.
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$shape isVia]} {
        dict lappend found [[$shape getTechLayer] getName] $coords
      } elseif {[$shape getTechVia] ne "NULL"} {
        dict lappend found "via [[$shape getTechVia] getName]" $coords
      } else {
        dict lappend found "via [[$shape getVia] getName]" $coords
      }
    }
  }
  return $found
}

# The path iterator leaves out the router's patches, which are added here.
proc net_shapes {wire} {
  set found [wire_shapes $wire]
  set layer NULL
  set x 0
  set y 0
  foreach op [wire_ops $wire] {
    switch [lindex $op 0] {
      path {
        set layer [lindex $op 2]
      }
      junction - short - vwire {
        set layer [lindex $op 4]
      }
      via - techvia {
        set layer [lindex $op 3]
      }
      point {
        lassign $op kind id x y
      }
      rect {
        lassign $op kind id x1 y1 x2 y2
        dict lappend found [$layer getName] [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $found
}

proc same_shapes {before after} {
  if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
    return 0
  }
  dict for {key boxes} $before {
    if {[string match "via *" $key]} {
      if {[lsort $boxes] ne [lsort [dict get $after $key]]} {
        return 0
      }
      continue
    }
    set one [odb::orSets [lmap box $boxes {odb::newSetFromRect {*}$box}]]
    set other [odb::orSets [lmap box [dict get $after $key] {odb::newSetFromRect {*}$box}]]
    if {[llength [odb::getRectangles [odb::subtractSet $one $other]]]
        || [llength [odb::getRectangles [odb::subtractSet $other $one]]]} {
      return 0
    }
  }
  return 1
}

# REWRITE
set rewritten_ends {}
set rewritten_nets 0
set failed_ends {}
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set ops [wire_ops $wire]
  set changed 0
  while {[llength [set found [short_end $ops]]]} {
    lassign $found layer x y reason new_ops
    set place [format "%s on %s at %.3f %.3f um" [$net getName] [$layer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    if {$reason ne ""} {
      lappend failed_ends "$place: $reason"
      break
    }
    puts "ENDS rewritten $place"
    dict incr rewritten_ends [$layer getName]
    set ops $new_ops
    set changed 1
  }
  if {!$changed} continue
  if {[has_colours $wire]} {
    lappend failed_ends "[$net getName]: mask colours"
    continue
  }
  set before [net_shapes $wire]
  encode_wire $wire $ops
  if {![same_shapes $before [net_shapes $wire]]} {
    lappend failed_ends "[$net getName]: the shapes changed"
  }
  incr rewritten_nets
}
set total 0
dict for {layer count} $rewritten_ends {
  puts "ENDS $layer: $count short ends rewritten"
  incr total $count
}
puts "ENDS $total short ends rewritten in $rewritten_nets nets, [llength $failed_ends] failed"
if {[llength $failed_ends]} {
  error "short wire ends not rewritten to the same shapes:\n[join $failed_ends \n]"
}
