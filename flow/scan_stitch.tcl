source [file join [file dirname [info script]] setup.tcl]
load_stage 3_1_global.odb

set block [ord::get_db_block]
set clk_chains 15

# FLOPS BY CLOCK
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_port $inst]
  if {$clock ni {clk hclk}} {
    error "[$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
}

# CHAIN ENDS
# Each chain ends on the last register in its order that no other clock or port
# feeds, moved to the end if need be.
proc settle_end {chain clock} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![receives_from_outside $inst $clock]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "no register of a $clock chain can end it"
}

# ORDER BY LOCATION
# The clk flops are cut by x into strips of equal count. Each chain runs down
# the west half of its strip and back up the east half, so that it starts and
# ends near the north edge, where the test ports are.
proc u_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $entries $half end]]
  return [lmap entry [concat $down $up] {lindex $entry 0}]
}

set sorted [lsort -integer -index 1 $flops(clk)]
set count [llength $sorted]
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $clk_chains}]
  set chains($chain) [settle_end [u_order [lrange $sorted $start [expr {$end - 1}]]] clk]
  set start $end
}
set chains($clk_chains) [settle_end [u_order $flops(hclk)] hclk]

# STITCH
# SDFH has QN only, so each stage shifts its neighbour's inverted value. The
# scan_out ports lose the tie cells that held them low.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan]
    $iterm connect $net
  }
  return $net
}

proc sweep_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? [$input getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
      if {$input ne "NULL"} {
        sweep_driver $input
      }
    }
  }
}

for {set chain 0} {$chain <= $clk_chains} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  foreach inst $chains($chain) {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $inst]
  }
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    sweep_driver $old
  }
  $bterm connect $previous
  puts [format "CHAIN %2d %-4s %5d flops, from %s to %s" $chain [expr {$chain < $clk_chains ? "clk" : "hclk"}] \
    [llength $chains($chain)] [[lindex $chains($chain) 0] getName] [[lindex $chains($chain) end] getName]]
}

save_stage 3_2_stitch.odb
