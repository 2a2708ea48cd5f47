set start [clock seconds]

proc input_path {variable {file ""}} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path [file join $::env($variable) $file]
  if {![file readable $path]} {
    error "$variable: no file $path"
  }
  return $path
}

set odb [input_path ODB]
set activity_file [input_path SIGNOFF_OUT activity/activity.tcl]
set instances_file [input_path SIGNOFF_OUT power/instances.tsv]
set signoff_out $::env(SIGNOFF_OUT)
set out_dir [input_path ANALYSIS_DIR]
set report [open [file join $out_dir enable_clocking.txt] w]
proc note {line} {
  puts $line
  puts $::report $line
}

# LIBRARIES
# Only the cell functions are read from them, so the typical corner serves.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*]]
    if {![llength $found]} {
      error "no $family $vt library at TT"
    }
    read_liberty [lindex $found 0]
  }
}
read_db $odb
set block [ord::get_db_block]

# ACTIVITY AND POWER OF THE SIGN-OFF RUN
# Only the assignments of activity.tcl are run. Its last command would set the
# activity on a loaded design, which is not wanted here.
namespace eval ::so {}
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $handle
if {![info exists ::so::activity(clk)]} {
  error "$activity_file gives no activity for clk"
}

set power {}
set handle [open $instances_file]
gets $handle header
if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
  error "$instances_file: unexpected columns $header"
}
while {[gets $handle line] >= 0} {
  if {[string match *FILLER* $line] || [string match *TAPCELL* $line]} continue
  set fields [split $line \t]
  dict set power [lindex $fields 0] [lrange $fields 2 5]
}
close $handle

# Names without the database's escapes, as both files of the run write them.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc power_of {inst} {
  set name [plain [$inst getName]]
  if {![dict exists $::power $name]} {
    error "$name is missing from $::instances_file"
  }
  return [dict get $::power $name]
}

# {transitions per second, static probability} of an instance pin or a port.
proc activity_of {name} {
  set key [string map {/ .} [plain $name]]
  if {![info exists ::so::activity($key)]} {
    error "no activity for $name in $::activity_file"
  }
  return $::so::activity($key)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_source {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [$master getName]]
}

# CLOCK SOURCE OF A CLOCK PIN
# Back through buffers and inverters to a port or to the first clock gate.
# Returns {port gate leaf_buffer}, with an empty gate on the ungated tree.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set leaf ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] "" $leaf]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lassign [clock_source [$inst findITerm CLK]] port
      return [list $port $inst $leaf]
    }
    if {![is_buffer $master]} {
      return [list "" "" $leaf]
    }
    if {$leaf eq ""} {
      set leaf $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# CELL FUNCTIONS
# A Liberty function becomes a Tcl expression on truth tables held as
# integers, one bit per input combination of the cone, so one evaluation
# covers every combination. Negation is masked once at the end.
set functions {}
proc function_expression {master pin} {
  set key $master/$pin
  if {[dict exists $::functions $key]} {
    return [dict get $::functions $key]
  }
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL" || $cell eq ""} {
    error "no Liberty cell $master"
  }
  set port [$cell find_liberty_port $pin]
  set text [expr {$port eq "NULL" ? "" : [$port function]}]
  if {$text eq ""} {
    dict set ::functions $key ""
    return ""
  }
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)}]
  set expression [string map {* & + | ! ~} $expression]
  if {![regexp {^[\s$&|^~()A-Za-z0-9_]*$} $expression]} {
    error "cannot read the function $text of $master/$pin"
  }
  set expression "($expression) & \$full"
  dict set ::functions $key $expression
  return $expression
}

proc evaluate {expression values full} {
  array set in $values
  return [expr $expression]
}

set patterns {}
proc leaf_pattern {index count} {
  set key $index,$count
  if {![dict exists $::patterns $key]} {
    set bits ""
    for {set row [expr {(1 << $count) - 1}]} {$row >= 0} {incr row -1} {
      append bits [expr {($row >> $index) & 1}]
    }
    dict set ::patterns $key [expr "0b$bits"]
  }
  return [dict get $::patterns $key]
}

# D CONE OF A REGISTER
# Back from D through at most two logic cells, with buffers and inverters
# passed for free. Nets beyond are the leaves, among them the register's own
# QN when it feeds back. Returns {leaves cells}, or {} for a cone too wide to
# tabulate.
set max_leaves 12
proc d_cone {inst} {
  set queue [list [list [[$inst findITerm D] getNet] 0]]
  set seen {}
  set leaves {}
  set cells {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [driver_of $net]
    set expand 0
    if {$driver ne ""} {
      set master [[$driver getInst] getMaster]
      if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set free [is_buffer $master]
        set expand [expr {$free || $level < 2}]
      }
    }
    if {!$expand} {
      lappend leaves $net
      if {[llength $leaves] > $::max_leaves} {
        return {}
      }
      continue
    }
    set driver_inst [$driver getInst]
    dict set cells $net [list [[$driver_inst getMaster] getName] [[$driver getMTerm] getName] $driver_inst]
    foreach input [$driver_inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set next [list [$input getNet] [expr {$free ? $level : $level + 1}]]
      if {$free} {
        set queue [linsert $queue 0 $next]
      } else {
        lappend queue $next
      }
    }
  }
  return [list $leaves $cells]
}

proc net_table {net cells tables full} {
  upvar $tables known
  if {[info exists known($net)]} {
    return $known($net)
  }
  lassign [dict get $cells $net] master pin inst
  set values {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    lappend values [[$input getMTerm] getName] [net_table [$input getNet] $cells known $full]
  }
  if {[string match TIEHI* $master]} {
    set known($net) $full
  } elseif {[string match TIELO* $master]} {
    set known($net) 0
  } else {
    set expression [function_expression $master $pin]
    if {$expression eq ""} {
      error "no function for $master/$pin"
    }
    set known($net) [evaluate $expression $values $full]
  }
  return $known($net)
}

# HOLD CONDITIONS
# A net of the cone, leaf or inner, whose value alone makes D equal Q for
# every value of the leaves; failing that, a pair of such net values, which
# covers an enable beside a synchronous reset. Failing both, the leaf
# combinations that hold the register are summed with the leaves taken as
# independent. Returns {kind conditions probability}.
proc hold_conditions {inst} {
  set cone [d_cone $inst]
  if {![llength $cone]} {
    return {wide {} {}}
  }
  lassign $cone leaves cells
  set own [[$inst findITerm QN] getNet]
  if {$own ni $leaves} {
    return {none {} {}}
  }
  set count [llength $leaves]
  set full [expr {(1 << (1 << $count)) - 1}]
  set index 0
  foreach leaf $leaves {
    set tables($leaf) [leaf_pattern $index $count]
    incr index
  }
  set d_net [[$inst findITerm D] getNet]
  set d [net_table $d_net $cells tables $full]
  set own_table $tables($own)
  set differ [expr {($d ^ ($full & ~$own_table)) & $full}]
  set nets [lsearch -all -inline -exact -not [array names tables] $own]
  set nets [lsearch -all -inline -exact -not $nets $d_net]

  set masks {}
  foreach net $nets {
    dict set masks $net 1 $tables($net)
    dict set masks $net 0 [expr {$full & ~$tables($net)}]
  }
  set singles {}
  dict for {net by_value} $masks {
    dict for {value mask} $by_value {
      if {$mask != 0 && ($differ & $mask) == 0} {
        lappend singles [list $net $value]
      }
    }
  }
  if {[llength $singles]} {
    return [list single $singles {}]
  }

  set pairs {}
  set index 0
  foreach first $nets {
    incr index
    foreach second [lrange $nets $index end] {
      foreach first_value {0 1} {
        set first_mask [dict get $masks $first $first_value]
        foreach second_value {0 1} {
          set mask [expr {$first_mask & [dict get $masks $second $second_value]}]
          if {$mask != 0 && ($differ & $mask) == 0} {
            lappend pairs [list $first $first_value $second $second_value]
          }
        }
      }
    }
  }
  if {[llength $pairs]} {
    return [list pair $pairs {}]
  }

  # Rows with QN low stand for both values of QN once the rows with QN high
  # are shifted onto them.
  set own_index [lsearch -exact $leaves $own]
  set stride [expr {1 << $own_index}]
  set either [expr {($differ & ~$own_table) | (($differ & $own_table) >> $stride)}]
  set held_rows [expr {$full & ~$either & ~$own_table}]
  set chances {}
  foreach leaf $leaves {
    lappend chances [expr {$leaf eq $own ? 1.0 : [probability $leaf 1]}]
  }
  set total 0.0
  set bits [format %llb $held_rows]
  set rows [string length $bits]
  for {set row 0} {$row < $rows} {incr row} {
    if {[string index $bits end-$row] ne "1"} continue
    set chance 1.0
    for {set leaf 0} {$leaf < $count} {incr leaf} {
      if {$leaf == $own_index} continue
      set high [lindex $chances $leaf]
      set chance [expr {$chance * ((($row >> $leaf) & 1) ? $high : 1.0 - $high)}]
    }
    set total [expr {$total + $chance}]
  }
  return [list feedback {} $total]
}

proc probability {net value} {
  set duty [lindex [activity_of [net_source $net]] 1]
  return [expr {$value ? $duty : 1.0 - $duty}]
}

# RTL register of a flip-flop: the name without Yosys' cell type, bit and
# generate indices, so the lanes of one register form one group.
proc rtl_register {name} {
  set name [plain $name]
  regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name {} name
  regsub {\[\d+\]$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

proc unit_of {name} {
  set first [lindex [split [plain $name] /] 0]
  return [expr {[string match u_* $first] && [string first / $name] > 0 ? $first : "top"}]
}

# REGISTERS
# The clock pin power of a register is its own internal power and its share of
# the leaf buffer that drives its clock net.
proc leaf_share {leaf} {
  if {$leaf eq ""} {
    return 0.0
  }
  set sinks 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return [expr {[lindex [power_of $leaf] 3] / max($sinks, 1)}]
}

set counts {registers 0 gated 0 ungated 0 other_source 0 looped 0 single 0 pair 0 feedback 0 wide 0 \
  yosys_enable 0 yosys_and_looped 0}
set groups {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[$inst findITerm D] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    error "[$inst getName]: no D or QN on [$master getName]"
  }
  dict incr counts registers
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  set source [clock_source $clock_pin]
  lassign $source port gate leaf
  lassign [power_of $inst] internal
  set clock_power [expr {$internal + [leaf_share $leaf]}]
  set yosys_enable [regexp {\$_[A-Z]*E_} $name]
  if {$yosys_enable} {
    dict incr counts yosys_enable
  }
  if {$gate ne ""} {
    dict incr counts gated
    set gate_name [$gate getName]
    dict update gates $gate_name entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] bits total
      set entry [list [incr bits] [expr {$total + $clock_power}]]
    }
    continue
  }
  if {$port eq ""} {
    dict incr counts other_source
    continue
  }
  dict incr counts ungated

  lassign [hold_conditions $inst] kind conditions cone_chance
  if {$kind in {wide none}} {
    if {$kind eq "wide"} {
      dict incr counts wide
    }
    continue
  }
  dict incr counts looped
  if {$yosys_enable} {
    dict incr counts yosys_and_looped
  }

  # Every condition with its chance, the likeliest first. The group picks the
  # condition most of its bits share, which is the register's enable.
  set cycles_per_second [expr {[lindex [activity_of [$inst getName]/CLK] 0] / 2.0}]
  set toggles [expr {[lindex [activity_of [$inst getName]/QN] 0] / $cycles_per_second}]
  set bound [expr {max(0.0, 1.0 - $toggles)}]
  dict incr counts $kind
  set options {}
  if {$kind eq "feedback"} {
    lappend options [list "leaves independent" $cone_chance]
  }
  foreach condition $conditions {
    set terms {}
    set chance 1.0
    foreach {net value} $condition {
      lappend terms "[plain [$net getName]]=$value"
      set chance [expr {$chance * [probability $net $value]}]
    }
    lappend options [list [join [lsort $terms] " & "] $chance]
  }
  set options [lrange [lsort -real -decreasing -index 1 $options] 0 49]
  dict lappend groups [rtl_register $name] [list $port $kind $options $bound $clock_power]
}
if {[dict get $counts registers] == 0} {
  error "no registers in $odb"
}

# SRAM CLOCK PINS
# Energy per clock transition from the macro Liberty of the sign-off run. The
# enable that pairs with each clock pin is part of the macro's interface.
set macro_energy {}
foreach file [glob -nocomplain [file join $signoff_out power *.lib]] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {cell\s*\(\s*(\w+)\s*\)} $text -> cell]} continue
  foreach {match pin} [regexp -all -inline {pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?clock\s*:\s*true} $text] {
    set from [string first $match $text]
    if {![regexp -start $from {rise_power[^{]*\{[^}]*?values\s*\(\s*"\s*([-\d.eE+]+)} $text -> energy]} {
      error "$file: no internal power on clock pin $pin"
    }
    dict set macro_energy $cell $pin $energy
  }
}
if {![dict size $macro_energy]} {
  error "no macro Liberty with clock pins in $signoff_out/power"
}
set enable_of {clk ce_in rclk ren_in wclk wen_in}
set macro_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set cell [$master getName]
  if {![dict exists $macro_energy $cell]} {
    error "no Liberty in $signoff_out/power for macro $cell"
  }
  dict for {pin energy} [dict get $macro_energy $cell] {
    set rate [lindex [activity_of [$inst getName]/$pin] 0]
    set enable [dict get $enable_of $pin]
    set duty [lindex [activity_of [$inst getName]/$enable] 1]
    set pin_power [expr {$energy * 1e-12 * $rate}]
    set group "[regsub -all {\[\d+\]} [plain [$inst getName]] {[*]}] $pin"
    dict lappend macro_rows $group [list $enable $duty $pin_power]
  }
}

# REPORT
note "Flip-flops of $odb, with the activity of $activity_file"
note "and the power at TT of $instances_file."
note "The D cone of an ungated flip-flop is searched for its own QN within two logic cells."
note ""
note "| Registers | Count |"
note "|---|---|"
note "| all flip-flops | [dict get $counts registers] |"
note "| behind a clock gate | [dict get $counts gated] |"
note "| on the ungated tree from clk or hclk | [dict get $counts ungated] |"
note "| clocked from other logic | [dict get $counts other_source] |"
note "| ungated, D cone too wide to tabulate | [dict get $counts wide] |"
note "| ungated with QN feeding back into D | [dict get $counts looped] |"
note "| of which one net value holds the register | [dict get $counts single] |"
note "| of which two net values hold it (enable and synchronous reset) | [dict get $counts pair] |"
note "| of which the hold is summed over independent leaves | [dict get $counts feedback] |"
note "| named by Yosys as a register with enable | [dict get $counts yosys_enable] |"
note "| named with enable and found with feedback on the ungated tree | [dict get $counts yosys_and_looped] |"
note ""
note "A hold condition is a net value under which D equals Q whatever the other leaves of the cone are."
note "The condition that at least half the bits of a register share is taken as its enable, and its static"
note "probability is the holding fraction. Where the bits share none, the likeliest condition of each bit is"
note "used (per bit), which is a lower bound. Pairs are taken as independent, and so are the leaves where the"
note "hold is summed over them. The fraction used is capped by one minus the toggles of QN per clock cycle,"
note "since every change of Q needs a load. Wasted power is the fraction used times the clock pin power, which"
note "is the internal power of the flip-flop and its share of the leaf clock buffer. The fractions of a"
note "register are means over its bits weighted by that power."
note ""

set rows {}
dict for {group bits} $groups {
  set count [llength $bits]
  set shared {}
  foreach bit $bits {
    foreach option [lindex $bit 2] {
      lassign $option key chance
      lassign [expr {[dict exists $shared $key] ? [dict get $shared $key] : {0 0.0}}] bits_with total
      dict set shared $key [list [incr bits_with] [expr {$total + $chance}]]
    }
  }
  set common ""
  set common_bits 0
  set common_total 0.0
  dict for {key entry} $shared {
    lassign $entry bits_with total
    if {$bits_with > $common_bits || ($bits_with == $common_bits && $total > $common_total)} {
      lassign [list $key $bits_with $total] common common_bits common_total
    }
  }
  if {$common_bits < max(2, $count / 2.0) && $count > 1} {
    set common ""
  }

  set clock_power 0.0
  set wasted 0.0
  set held_sum 0.0
  set bound_sum 0.0
  set found 0
  foreach bit $bits {
    lassign $bit port kind options bound bit_power
    set held [lindex $options 0 1]
    foreach option $options {
      if {[lindex $option 0] eq $common} {
        set held [lindex $option 1]
        incr found
      }
    }
    set clock_power [expr {$clock_power + $bit_power}]
    set wasted [expr {$wasted + min($held, $bound) * $bit_power}]
    set bound_sum [expr {$bound_sum + $bound * $bit_power}]
    set held_sum [expr {$held_sum + $held * $bit_power}]
  }
  set shown [expr {$common eq "" ? "per bit, e.g. [lindex $bits 0 2 0 0]" : $common}]
  lappend rows [list $group [unit_of $group] $count $port $found $shown \
    [format %.3f [expr {$held_sum / $clock_power}]] [format %.3f [expr {$bound_sum / $clock_power}]] \
    [expr {$wasted / $clock_power}] $clock_power $wasted]
}
dict for {group pins} $macro_rows {
  set clock_power 0.0
  set wasted 0.0
  foreach pin $pins {
    lassign $pin enable duty pin_power
    set clock_power [expr {$clock_power + $pin_power}]
    set wasted [expr {$wasted + (1.0 - $duty) * $pin_power}]
  }
  set fraction [expr {$wasted / $clock_power}]
  lappend rows [list $group [unit_of $group] "[llength $pins] pins" clk [llength $pins] "$enable=0" \
    [format %.3f $fraction] - $fraction $clock_power $wasted]
}
set rows [lsort -real -decreasing -index 10 $rows]

note "## Groups by wasted clock power"
note ""
note "SRAM clock pins are listed with the macro's enable as the hold condition."
note ""
note [join {"| Register | Unit | Bits | Clock | Bits with it | Hold condition | Holding (condition)"
  "Holding cap (QN) | Holding used | Clock power (uW) | Wasted (uW) |"} " | "]
note "|---|---|---|---|---|---|---|---|---|---|---|"
foreach row [lrange $rows 0 29] {
  lassign $row group unit count port found common held bound estimate clock_power wasted
  note [format "| %s | %s | %s | %s | %s | %s | %s | %s | %.3f | %.1f | %.1f |" $group $unit $count $port $found \
    $common $held $bound $estimate [expr {$clock_power * 1e6}] [expr {$wasted * 1e6}]]
}
note ""

set units {}
foreach row $rows {
  lassign $row group unit count port found common held bound estimate clock_power wasted
  if {[string match "* pins" $count]} continue
  dict update units $unit entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0}}] bits unit_power unit_wasted
    set entry [list [expr {$bits + $count}] [expr {$unit_power + $clock_power}] [expr {$unit_wasted + $wasted}]]
  }
}
note "## Ungated registers with feedback by unit"
note ""
note "| Unit | Bits | Clock power (uW) | Wasted (uW) |"
note "|---|---|---|---|"
set total {0 0.0 0.0}
dict for {unit entry} $units {
  lassign $entry bits unit_power unit_wasted
  note [format "| %s | %d | %.1f | %.1f |" $unit $bits [expr {$unit_power * 1e6}] [expr {$unit_wasted * 1e6}]]
  set total [lmap a $total b $entry {expr {$a + $b}}]
}
lassign $total bits unit_power unit_wasted
note [format "| all | %d | %.1f | %.1f |" $bits [expr {$unit_power * 1e6}] [expr {$unit_wasted * 1e6}]]
note ""

# CLOCK GATES
# A cloned gate has no name of its own, so it is named by the block that
# computes its enable, found back through buffers.
proc enable_origin {gate} {
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [net_source $net]
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return [regsub -all {\[\d+\]} [file dirname [plain [$inst getName]]] {[*]}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [plain [$net getName]]
}

note "## Registers behind clock gates"
note ""
note "Gates with the same name apart from indices are one row. The enable duty is the static probability of ENA,"
note "averaged over the gates and weighted by the registers each serves."
note ""
set gate_rows {}
dict for {gate_name entry} $gates {
  lassign $entry bits gated_power
  set duty [lindex [activity_of $gate_name/ENA] 1]
  set group [regsub -all {\d+} [plain $gate_name] {*}]
  if {[string match gate_clone_* $gate_name]} {
    set group "$group, enable from [enable_origin [$block findInst $gate_name]]"
  }
  dict update gate_rows $group row {
    lassign [expr {[info exists row] ? $row : {0 0 0.0 0.0 0.0}}] gate_count bit_count weighted total_power open_power
    set row [list [incr gate_count] [expr {$bit_count + $bits}] [expr {$weighted + $duty * $bits}] \
      [expr {$total_power + $gated_power}] [expr {$open_power + $duty * $gated_power}]]
  }
}
note "| Gate | Gates | Registers | Enable duty | Clock power of the registers (uW) |"
note "|---|---|---|---|---|"
set gate_list {}
dict for {group row} $gate_rows {
  lappend gate_list [list $group {*}$row]
}
foreach row [lsort -real -decreasing -index 4 $gate_list] {
  lassign $row group gate_count bit_count weighted total_power
  note [format "| %s | %d | %d | %.3f | %.1f |" $group $gate_count $bit_count [expr {$weighted / $bit_count}] \
    [expr {$total_power * 1e6}]]
}
note ""
note "Run time [expr {[clock seconds] - $start}] s."
close $report
