source [file join [file dirname [info script]] common.tcl]
open_report hold_buffers

set flow_dir $::env(FLOW_DIR)
set limit [expr {[info exists ::env(HOLD_BUFFER_LIMIT)] ? $::env(HOLD_BUFFER_LIMIT) : ""}]
if {![string is integer -strict $limit] || $limit < 0} {
  verdict FAIL "HOLD_BUFFER_LIMIT '$limit' is no count"
}

# STAGES
# Each database read here, in flow order, with the stage logs between it and
# the one before. 5_2_route and 5_4_fill repair no timing, and the last repair
# (5_3_last) only resizes drivers and adds slew buffers, so their databases
# are not read, but their logs are.
set stages {
  4_cts     {4_1_tree 4_cts}
  4_2_clock {4_2_legal 4_2_clock}
  5_1_grt   {5_1_grt}
  5_3_eco   {5_2_route 5_3_eco}
  final     {5_3_last 5_4_fill final}
}
set missing {}
foreach stage [dict keys $stages] {
  if {![file readable $flow_dir/$stage.odb]} {
    lappend missing $stage.odb
  }
}
if {[llength $missing]} {
  note "No readable [join $missing {, }] in $flow_dir."
  verdict FAIL "[llength $missing] of [dict size $stages] stage databases missing in $flow_dir: [join $missing {, }]"
}

# HOLD BUFFERS OF EACH STAGE
# repair_timing -hold names its buffers hold<N>, under the hierarchy of the
# load where there is one (u_ahb_slave/hold6118), and the flow's scan link
# padding names its delay cells hold_scan_<N>. The flow's own clock delay cells
# (delaybuf_*, hclk_delay_*, clk_gate_delay_*) are clock tree cells, not hold
# buffers.
proc hold_buffers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold(_scan_)?\d+$} [$inst getName]]} {
      set master [$inst getMaster]
      dict set found [$inst getName] [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    }
  }
  return $found
}

foreach stage [dict keys $stages] {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $flow_dir/$stage.odb} message]} {
    verdict FAIL "$stage.odb unreadable: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    verdict FAIL "$stage.odb holds no block"
  }
  set buffers($stage) [hold_buffers [$chip getBlock]]
  odb::dbDatabase_destroy $db
}

# Counts of RSZ-0032 in the stage logs, or nothing where a log is missing.
proc logged_buffers {logs} {
  set total 0
  foreach log $logs {
    if {![file readable $::flow_dir/$log.log]} {
      return ""
    }
    set handle [open $::flow_dir/$log.log]
    foreach {line count} [regexp -all -inline {RSZ-0032\] Inserted (\d+) hold buffers} [read $handle]] {
      incr total $count
    }
    close $handle
  }
  return $total
}

# ATTRIBUTION
# A buffer counts against the stage from which its name stays in every later
# database. Numbers of removed buffers can be handed out again by a later
# repair, so the first database with the name alone could be the wrong stage.
set names [dict keys $stages]
set problems {}
set notes {}
set rows {}
set previous {}
foreach stage $names {
  set later [lrange $names [lsearch $names $stage] end]
  set put_in 0
  set kept 0
  set area 0.0
  set removed {}
  dict for {name cell_area} $buffers($stage) {
    if {[dict exists $previous $name]} continue
    incr put_in
    set gone ""
    foreach next $later {
      if {![dict exists $buffers($next) $name]} {
        set gone $next
        break
      }
    }
    if {$gone eq ""} {
      incr kept
      set area [expr {$area + [dict get $buffers(final) $name]}]
    } else {
      dict incr removed $gone
    }
  }

  # A log with more hold buffers than new hold<N> instances means that hold
  # repair named some of them otherwise, and the count would be short.
  set logged [logged_buffers [dict get $stages $stage]]
  if {$logged eq ""} {
    lappend notes "note: no log for [join [dict get $stages $stage] { or }], so $stage is not compared with RSZ-0032"
  } elseif {$logged > $put_in} {
    dict set problems $stage "the logs report $logged hold buffers inserted, the database shows $put_in new hold<N> instances"
  }
  lappend rows [list $stage $put_in $kept $removed $area $logged]
  set previous $buffers($stage)
}

# REPORT
set total [dict size $buffers(final)]
note "Hold buffers (hold<N> of hold repair, hold_scan_<N> of the scan link padding) of the stage databases in $flow_dir."
note ""
note "| Stage | Put in | In final | Removed later | Area in final (um2) | Inserted by the log |"
note "|---|---|---|---|---|---|"
set total_area 0.0
set total_put_in 0
foreach row $rows {
  lassign $row stage put_in kept removed area logged
  set total_area [expr {$total_area + $area}]
  incr total_put_in $put_in
  set removed_text [expr {[dict size $removed] ? [join [lmap {by count} $removed {format "%d missing from %s" $count $by}] ", "] : 0}]
  note [format "| %s | %d | %d | %s | %.2f | %s |" $stage $put_in $kept $removed_text $area \
    [expr {$logged eq "" ? "-" : $logged}]]
}
note [format "| all | %d | %d | %d | %.2f | |" $total_put_in $total [expr {$total_put_in - $total}] $total_area]
note ""
foreach line $notes {
  note $line
}
dict for {stage problem} $problems {
  note "problem: $stage, $problem"
}

# VERDICT
set by_stage [join [lmap row $rows {format "%s %d" [lindex $row 0] [lindex $row 2]}] ", "]
set text "$total hold buffers in the final layout (at most $limit): $by_stage"
if {[dict size $problems]} {
  verdict FAIL "hold repair logged more buffers than there are hold<N> instances at [join [dict keys $problems] {, }]; $text"
}
verdict [expr {$total <= $limit ? "PASS" : "FAIL"}] $text
