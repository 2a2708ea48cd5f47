set step $::env(STEP)
set checks_dir $::env(CHECKS_DIR)
file mkdir $checks_dir

proc hold_buffer_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold(_scan_)?\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

if {$step eq "paths"} {
  source [file join [file dirname [info script]] .. checks timing.tcl]
  set start_time [clock seconds]

  # CLOCK SOURCES
  # Walked back from a clock pin through buffers and inverters to the clk or
  # hclk port or to the clock gate (ICG) that drives the subtree.
  set sources {}
  proc clock_source {net} {
    global sources
    set name [$net getName]
    if {[dict exists $sources $name]} {
      return [dict get $sources $name]
    }
    set source {none -}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {[lindex $source 0] eq "none" && $driver ne "NULL"} {
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      if {[string match ICG* $cell]} {
        set source [list gate [$inst getName]]
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source [clock_source [$iterm getNet]]
          }
        }
      } else {
        set source [list logic [$inst getName]]
      }
    }
    dict set sources $name $source
    return $source
  }

  # CLOCK PINS
  # Registers, SRAMs and clock gates, with the early and the late arrival of
  # the active edge in ps.
  set handle [open $checks_dir/hold_registers_$corner.tsv w]
  set registers 0
  set clock_pins {}
  set early_arrivals {}
  dict for {pin role} $network {
    if {$role ni {register macro gate} || [get_property $pin direction] ne "input"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    set edge [expr {[regexp {^(SDFL|DFFL|DLL)} [$master getName]] ? "fall" : "rise"}]
    set source [clock_source [[sta::sta_to_db_pin $pin] getNet]]
    set names [join [lmap clock [get_property $pin clocks] {get_name $clock}] ","]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      set early -
      set late -
    }
    puts $handle [join [list [get_full_name $pin] [$inst getName] [$master getName] $role \
      [expr {$names eq "" ? "-" : $names}] {*}$source $early $late] \t]
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    dict set early_arrivals [get_full_name $pin] $early
    incr registers
  }
  puts $handle "END $registers"
  close $handle
  puts "REGISTERS $registers clock pins at $corner"

  # Loads of a net, through buffers, up to the first pin that is no buffer input.
  proc fanout_ends {output} {
    set found {}
    set net [$output getNet]
    if {$net eq "NULL"} {
      return $found
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]} {
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal]} {
            lappend found {*}[fanout_ends $next]
          }
        }
      } else {
        lappend found [$load getName]
      }
    }
    return $found
  }

  # WORST HOLD PATH THROUGH EACH BUFFER
  # One path search for each buffer. At about 0.1 s each this takes a few
  # minutes for 4,000 buffers, so no sampling is needed. The launch time is the
  # early arrival at the launch clock pin, or the time at an input port, which
  # holds the reference pin's early arrival and the input delay. The capture
  # time is the late arrival at the capture clock pin. The required time adds
  # the uncertainty and the library hold time and takes off the CRPR credit.
  set search_start [clock seconds]
  set handle [open $checks_dir/hold_paths_$corner.tsv w]
  set buffers 0
  foreach name [hold_buffer_names $block] {
    set inst [$block findInst $name]
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set ends [fanout_ends $output]
    set worst {}
    set worst_slack ""
    foreach path [find_timing_paths -through [get_pins $name/[[$output getMTerm] getName]] -path_delay min] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || ($worst_slack ne "" && $slack >= $worst_slack)} continue
      set worst_slack $slack
      set start [get_full_name [get_property $path startpoint]]
      set points [get_property $path points]
      if {[string first / $start] < 0} {
        set launch_pin -
        set launch [get_property [lindex $points 0] arrival]
      } else {
        set start_inst [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set launch_pin [expr {[dict exists $clock_pins $start_inst] ? [dict get $clock_pins $start_inst] : "-"}]
        set launch [expr {$launch_pin eq "-" ? "-" : [dict get $early_arrivals $launch_pin]}]
      }
      set capture_pin [get_property $path endpoint_clock_pin]
      set capture_pin [expr {$capture_pin in {"" NULL} ? "-" : [get_full_name $capture_pin]}]

      # Cell delay of the hold buffers on the path.
      set count 0
      set delay 0.0
      set previous ""
      foreach point $points {
        set arrival [get_property $point arrival]
        if {$previous ne "" && [regexp {(^|/)hold(_scan_)?\d+/[^/]+$} [get_full_name [get_property $point pin]]]
            && [get_property [get_property $point pin] direction] eq "output"} {
          incr count
          set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
      }
      set worst [list $start [get_full_name [get_property $path endpoint]] $launch_pin $capture_pin \
        [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] $slack $launch \
        [sta::time_sta_ui [$path target_clk_delay]] [sta::time_sta_ui [$path data_required_time]] \
        [sta::time_sta_ui [$path margin]] [sta::time_sta_ui [$path data_arrival_time]] $count $delay]
    }
    if {![llength $worst]} {
      set worst [lrepeat 14 -]
    }
    puts $handle [join [list $name [[$inst getMaster] getName] [join $ends " "] {*}$worst] \t]
    incr buffers
  }
  puts $handle "END $buffers [expr {[clock seconds] - $search_start}] [expr {[clock seconds] - $start_time}]"
  close $handle
  puts "PATHS $buffers hold buffers at $corner in [expr {[clock seconds] - $search_start}] s"
  exit 0
}

if {$step ne "report"} {
  error "STEP is paths or report, not '$step'"
}

# STAGE OF EACH BUFFER
# As in flow/checks/hold_buffers.tcl, a buffer belongs to the stage from which
# its name stays in every later database.
set flow_dir $::env(FLOW_DIR)
set stages {4_cts 4_2_clock 5_1_grt 5_3_eco final}
foreach stage $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db $flow_dir/$stage.odb
  set present($stage) {}
  foreach name [hold_buffer_names [[$db getChip] getBlock]] {
    dict set present($stage) $name 1
  }
  if {$stage eq "final"} {
    set block [[$db getChip] getBlock]
  } else {
    odb::dbDatabase_destroy $db
  }
}
set stage_of {}
foreach name [dict keys $present(final)] {
  set first final
  foreach stage [lreverse [lrange $stages 0 end-1]] {
    if {![dict exists $present($stage) $name]} break
    set first $stage
  }
  dict set stage_of $name $first
}

# TABLES OF THE CORNER SESSIONS
# Each ends in a line with its row count, so that a cut file stops the report.
proc read_table {file} {
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set last [lindex $lines end]
  set rows [lrange $lines 0 end-1]
  if {![regexp {^END (\d+)} $last -> count] || $count != [llength $rows]} {
    error "$file is incomplete: last line '$last', [llength $rows] rows"
  }
  return [list $rows [lrange $last 2 end]]
}

set corners {SS FF}
foreach corner $corners {
  lassign [read_table $checks_dir/hold_registers_$corner.tsv] rows
  set registers($corner) {}
  foreach row $rows {
    lassign [split $row \t] pin inst master role clocks kind source early late
    set mid [expr {$early eq "-" ? "" : ($early + $late) / 2.0}]
    dict set registers($corner) $pin [list $inst $master $role $clocks $kind $source $mid]
  }
  lassign [read_table $checks_dir/hold_paths_$corner.tsv] rows times($corner)
  set paths($corner) {}
  foreach row $rows {
    set fields [split $row \t]
    dict set paths($corner) [lindex $fields 0] [lrange $fields 1 end]
  }
  if {[lsort [dict keys $paths($corner)]] ne [lsort [dict keys $present(final)]]} {
    error "the hold buffers of hold_paths_$corner.tsv are not those of final.odb"
  }
}

# STATISTICS
proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc percentile {values fraction} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]]
}

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Mean arrival of the ungated registers of each clock.
foreach corner $corners {
  foreach clock {clk hclk} {
    set values {}
    dict for {pin entry} $registers($corner) {
      lassign $entry inst master role clocks kind source mid
      if {$clocks eq $clock && $mid ne "" && $role eq "register" && $kind eq "port"} {
        lappend values $mid
      }
    }
    set ungated_mean($corner,$clock) [mean $values]
  }
}

# CLASSES
# The class of a buffer comes from the worse of its two corner paths. The
# first class that fits is taken, in this order: clock gate enable, scan link,
# input port, output port, SRAM, crossing between clk and hclk, within hclk,
# then the clk classes by the clock sources of the two registers.
proc relation {launch capture} {
  lassign $launch kind source
  lassign $capture capture_kind capture_source
  switch -- $kind,$capture_kind {
    port,port {return "within the ungated tree"}
    port,gate {return "ungated to gated"}
    gate,port {return "gated to ungated"}
    gate,gate {
      return [expr {$source eq $capture_source ? "within one gated subtree" : "between gated subtrees"}]
    }
  }
  return "other clock source"
}

proc entry {corner pin} {
  return [expr {[dict exists $::registers($corner) $pin] ? [dict get $::registers($corner) $pin] : ""}]
}

set handle [open $checks_dir/hold_analysis_buffers.tsv w]
puts $handle [join {buffer stage class start end launch_source capture_source
  launch_SS capture_SS required_SS arrival_SS slack_SS launch_FF capture_FF required_FF arrival_FF slack_FF} \t]
set buffers {}
set differing 0
dict for {name stage} $stage_of {
  set corner FF
  set slack_SS [lindex [dict get $paths(SS) $name] 8]
  set slack_FF [lindex [dict get $paths(FF) $name] 8]
  if {$slack_SS ne "-" && ($slack_FF eq "-" || $slack_SS < $slack_FF)} {
    set corner SS
  }
  lassign [dict get $paths($corner) $name] master ends start end launch_pin capture_pin start_clock end_clock slack
  if {[lrange [dict get $paths(SS) $name] 2 3] ne [lrange [dict get $paths(FF) $name] 2 3]} {
    incr differing
  }
  set launch [entry FF $launch_pin]
  set captured [entry FF $capture_pin]
  set input_port [expr {$start ne "-" && [string first / $start] < 0}]
  set output_port [expr {$end ne "-" && [string first / $end] < 0}]
  set scan_relation ""
  if {$slack eq "-"} {
    set class "no timed path"
    if {[llength $ends] && [lsearch -not -regexp $ends {/SE$}] < 0} {
      set class "scan enable, untimed in func"
    }
  } elseif {!$output_port && $captured ne "" && [lindex $captured 2] eq "gate"} {
    set class "clock gate enable"
  } elseif {(!$input_port && $launch eq "") || (!$output_port && $captured eq "")} {
    set class "other clock source"
  } elseif {!$output_port && [lindex [split $end /] end] eq "SI" && [string match SDF* [lindex $captured 1]]} {
    set class "scan link"
    set scan_relation [expr {$input_port ? "input port, $start_clock" : $start_clock ne $end_clock ? "clk/hclk crossing" :
      $start_clock eq "hclk" ? "within hclk" : [relation [lrange $launch 4 5] [lrange $captured 4 5]]}]
  } elseif {$input_port} {
    set class "input port, $start_clock"
  } elseif {$output_port} {
    set class "output port, $end_clock"
  } elseif {[lindex $launch 2] eq "macro" || [lindex $captured 2] eq "macro"} {
    set class "SRAM"
  } elseif {$start_clock ne $end_clock} {
    set class "clk/hclk crossing"
  } elseif {$start_clock eq "hclk"} {
    set class "within hclk"
  } else {
    set class [relation [lrange $launch 4 5] [lrange $captured 4 5]]
  }

  # Figures of each corner's own path, empty where a time is missing.
  set figures {}
  set columns {}
  foreach path_corner $corners {
    lassign [dict get $paths($path_corner) $name] - - - - - - - - \
      path_slack launch_time capture_time required margin arrival count delay
    if {$path_slack eq "-" || $launch_time eq "-"} {
      dict set figures $path_corner {}
      lappend columns - - - - -
      continue
    }
    dict set figures $path_corner [dict create difference [expr {$capture_time - $launch_time}] \
      needed [expr {$required - $launch_time}] data [expr {$arrival - $launch_time}] \
      buffers $delay count $count slack $path_slack]
    lappend columns {*}[lmap value [list $launch_time $capture_time $required $arrival $path_slack] {ps $value}]
  }
  dict set buffers $name [list $stage $class $scan_relation $end [lrange $launch 4 5] [lrange $captured 4 5] $figures]
  puts $handle [join [list $name $stage $class $start $end \
    [expr {$input_port ? "port" : [join [lrange $launch 4 5] :]}] \
    [expr {$output_port ? "port" : [join [lrange $captured 4 5] :]}] {*}$columns] \t]
}
close $handle

# REPORT
set report [open $checks_dir/hold_analysis.txt w]
proc line {{text ""}} {
  puts $::report $text
}

# One row for each group of buffers, largest first, with the figures of one
# corner.
proc class_rows {buffers key_index title corner} {
  set groups {}
  dict for {name entry} $buffers {
    dict lappend groups [lindex $entry $key_index] $name
  }
  set order [lsort -stride 2 -index 1 -integer -decreasing [concat {*}[lmap {key names} $groups {list $key [llength $names]}]]]
  line "| $title | Buffers | Endpoints | Capture - launch, mean | p90 | Needed data delay | Data delay | Of it hold buffers | Hold slack |"
  line "|---|---|---|---|---|---|---|---|---|"
  foreach {key count} $order {
    set ends {}
    foreach figure {difference needed data buffers slack} {
      set values($figure) {}
    }
    foreach name [dict get $groups $key] {
      lassign [dict get $buffers $name] stage class scan end launch capture figures
      dict set ends $end 1
      if {![llength [dict get $figures $corner]]} continue
      foreach figure {difference needed data buffers slack} {
        lappend values($figure) [dict get $figures $corner $figure]
      }
    }
    line [format "| %s | %d | %d | %s | %s | %s | %s | %s | %s |" $key $count [dict size $ends] \
      [ps [mean $values(difference)]] [ps [percentile $values(difference) 0.9]] [ps [mean $values(needed)]] \
      [ps [mean $values(data)]] [ps [mean $values(buffers)]] [ps [mean $values(slack)]]]
  }
}

lassign $times(SS) ss_search ss_session
lassign $times(FF) ff_search ff_session
line "# Hold buffers of [file normalize $flow_dir/final.odb]"
line ""
line "The final layout contains [dict size $buffers] hold buffers (hold<N>). For each one the worst hold path through\
its output was searched with find_timing_paths at SS and at FF, on final.spef and the func SDC, in two sessions\
side by side (path search $ss_search s at SS and $ff_search s at FF, $ss_session s and $ff_session s for the whole\
sessions). No sampling was needed. A buffer takes its class from the worse of its two paths, and the figures of\
each corner come from that corner's own path. The two corners found different start or end points for\
$differing buffers. Each buffer counts once, so that a chain of buffers in front of one endpoint counts as often as\
it is long."
line ""
line "All times are in ps and are those of the hold check. The launch time is the early clock arrival at the launch\
register, or for an input port the reference pin's early arrival plus the input delay. The capture time is the\
late clock arrival at the capture register, with the 50 ps source latency of hclk where hclk captures. The data\
path must be at least as long as the needed data delay, which is capture minus launch, plus the uncertainty and\
the library hold time, less the CRPR credit. The data delay runs from the launch clock pin to the endpoint and\
contains the cell delay of the hold buffers on the path."
line ""

line "## Buffers by class"
line ""
line "Scan links end on SI of an SDFH flop. A clock source is the clk or hclk port for the ungated tree, or the\
clock gate (ICG) above the register."
line ""
foreach corner $corners {
  line "At $corner:"
  line ""
  class_rows $buffers 1 Class $corner
  line ""
}

set scan {}
dict for {name entry} $buffers {
  if {[lindex $entry 1] eq "scan link"} {
    dict set scan $name [lreplace $entry 1 1 [lindex $entry 2]]
  }
}
if {[dict size $scan]} {
  line "Scan links by the clock sources of their two flops, at FF:"
  line ""
  class_rows $scan 1 "Scan link" FF
  line ""
}

line "## Clock gates"
line ""
set gate_registers {}
set gate_times {}
set gate_clock {}
foreach corner $corners {
  dict for {pin entry} $registers($corner) {
    lassign $entry inst master role clocks kind source mid
    if {$kind ne "gate" || $role ne "register"} continue
    if {$corner eq "FF"} {
      dict incr gate_registers $source
      dict set gate_clock $source $clocks
    }
    if {$mid ne ""} {
      dict lappend gate_times $corner,$source $mid
    }
  }
}
set captured_at {}
set launched_at {}
dict for {name entry} $buffers {
  lassign $entry stage class scan end launch capture
  if {[lindex $capture 0] eq "gate"} {
    dict incr captured_at [lindex $capture 1]
  }
  if {[lindex $launch 0] eq "gate"} {
    dict incr launched_at [lindex $launch 1]
  }
}
set gated_total [tcl::mathop::+ 0 {*}[dict values $captured_at]]
line "[dict size $gate_registers] clock gates drive registers. $gated_total buffers sit on paths that end behind a\
clock gate, at the registers of [dict size $captured_at] gates. The table gives the 20 gates with the most. The\
offset is the mean arrival of a gate's registers minus the mean arrival of the ungated registers of its clock\
([ps $ungated_mean(SS,clk)] at SS and [ps $ungated_mean(FF,clk)] at FF for clk), each arrival being the mean of\
early and late."
line ""
line "| Clock gate | Cell | Clock | Registers | Buffers, capture side | Buffers, launch side | Offset at SS | Offset at FF |"
line "|---|---|---|---|---|---|---|---|"
set order [lsort -stride 2 -index 1 -integer -decreasing $captured_at]
foreach {gate count} [lrange $order 0 39] {
  set inst [$block findInst $gate]
  set clock [expr {[dict exists $gate_clock $gate] ? [dict get $gate_clock $gate] : "-"}]
  set offsets {}
  foreach corner $corners {
    set values [expr {[dict exists $gate_times $corner,$gate] ? [dict get $gate_times $corner,$gate] : {}}]
    lappend offsets [expr {[llength $values] && $clock ne "-" ? [mean $values] - $ungated_mean($corner,$clock) : ""}]
  }
  line [format "| %s | %s | %s | %d | %d | %d | %s | %s |" [string map {\\ ""} $gate] \
    [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}] $clock \
    [expr {[dict exists $gate_registers $gate] ? [dict get $gate_registers $gate] : 0}] $count \
    [expr {[dict exists $launched_at $gate] ? [dict get $launched_at $gate] : 0}] {*}[lmap offset $offsets {ps $offset}]]
}
line ""

line "## Buffers by stage"
line ""
line "The stage is the first of [join $stages {, }] from which the buffer stays in every later database."
line ""
foreach corner $corners {
  line "At $corner:"
  line ""
  class_rows $buffers 0 Stage $corner
  line ""
}
set classes [lsort -unique [lmap {name entry} $buffers {lindex $entry 1}]]
line "| Class | [join $stages { | }] |"
line "|---|[string repeat ---| [llength $stages]]"
foreach class $classes {
  set counts {}
  foreach stage $stages {
    dict set counts $stage 0
  }
  dict for {name entry} $buffers {
    if {[lindex $entry 1] eq $class} {
      dict incr counts [lindex $entry 0]
    }
  }
  line "| $class | [join [dict values $counts] { | }] |"
}
line ""

line "## Register clock arrivals"
line ""
line "Clock arrivals at the registers' clock pins, the mean of early and late as above. The SRAM rows are the\
macros' clock pins."
line ""
foreach corner $corners {
  line "| Clock at $corner | Tree | Pins | Mean | Min | p10 | p50 | p90 | Max |"
  line "|---|---|---|---|---|---|---|---|---|"
  foreach clock {clk hclk} {
    foreach tree {ungated gated SRAM other} {
      set values {}
      dict for {pin entry} $registers($corner) {
        lassign $entry inst master role clocks kind source mid
        if {$clocks ne $clock || $mid eq "" || $role eq "gate"} continue
        set group [expr {$role eq "macro" ? "SRAM" : $kind eq "gate" ? "gated" : $kind eq "port" ? "ungated" : "other"}]
        if {$group eq $tree} {
          lappend values $mid
        }
      }
      if {![llength $values]} continue
      line [format "| %s | %s | %d | %s | %s | %s | %s | %s | %s |" $clock $tree [llength $values] [ps [mean $values]] \
        [ps [tcl::mathfunc::min {*}$values]] [ps [percentile $values 0.1]] [ps [percentile $values 0.5]] \
        [ps [percentile $values 0.9]] [ps [tcl::mathfunc::max {*}$values]]]
    }
  }
  line ""
}
close $report
puts "REPORT $checks_dir/hold_analysis.txt, [dict size $buffers] hold buffers"
