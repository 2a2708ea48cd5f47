source [file join [file dirname [info script]] setup.tcl]
load_stage 3_3_place.odb

set block [ord::get_db_block]
set failures {}
lassign [core_box] core_x core_y core_right core_top

# CONSTRAINED
# check_setup returns 1 when it finds nothing. rst_n alone has no input delay,
# since its set_max_delay bounds it.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
       -generated_clocks -no_output_delay]} {
  lappend failures "check_setup found unconstrained endpoints, unclocked registers, loops or outputs without delay"
}
set report $flow_dir/3_place_inputs.txt
check_setup -verbose -no_input_delay > $report
set handle [open $report]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s+(\S+)$} $line -> port] && $port ne "rst_n"} {
    lappend failures "input $port has no input delay"
  }
}
close $handle

# MACROS
# Inside the core, on whole sites and rows, fixed, and clear of each other and
# of every row within their 2 um halos.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]] x0 y0 x1 y1
  if {$x0 < $core_x || $y0 < $core_y || $x1 > $core_right || $y1 > $core_top} {
    lappend failures "macro $name lies outside the core"
  }
  set column [expr {($x0 - $core_x) / 0.054}]
  set row [expr {($y0 - $core_y) / 0.27}]
  if {abs($column - round($column)) > 1e-6 || abs($row - round($row)) > 1e-6} {
    lappend failures "macro $name is off the placement grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] + 2000 && [$box xMin] < [$near xMax] + 2000 &&
        [$near yMin] < [$box yMax] + 2000 && [$box yMin] < [$near yMax] + 2000} {
      lappend failures "macro [$other getName] enters the halo of $name"
    }
  }
  foreach row_object [$block getRows] {
    set row_box [$row_object getBBox]
    if {[$row_box xMin] < [$box xMax] + 2000 && [$box xMin] - 2000 < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + 2000 && [$box yMin] - 2000 < [$row_box yMax]} {
      lappend failures "row [$row_object getName] enters the halo of $name"
    }
  }
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# TIMING
# Slow corner, ideal clocks, with scan, clock gates, derates and uncertainty.
puts "TIMING slow corner, ideal clocks"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

# The worst path between each pair of units, as unit paths of two levels.
proc unit_of {name} {
  return [join [lrange [split [regsub -all {\\} $name ""] /] 0 1] /]
}
puts "TIMING worst path by units"
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set key "[unit_of $from] [unit_of $to]"
  if {[dict exists $worst $key]} continue
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
      incr depth
    }
  }
  dict set worst $key 1
  puts [format "PATH %8.1f ps depth %2d %s -> %s" [get_property $path slack] $depth $from $to]
  if {[dict size $worst] >= 12} break
}
report_tns -min

# Worst setup slack of each interface and budgeted path of the plan.
proc worst {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} {
    return "no path"
  }
  return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}
set capture_srams [get_cells -filter "ref_name == fakeram_256x128" *]
set banks [get_cells -filter "ref_name == fakeregfile_128x64" *]
puts "INTERFACE smp pins to registers [worst -from [get_ports smp_*]]"
puts "INTERFACE registers to tap pins [worst -to [get_ports {tap_data* tap_load}]]"
puts "INTERFACE AHB pins to registers [worst -from [get_ports {h*}] -to [all_registers]]"
puts "INTERFACE registers to AHB pins [worst -to [get_ports {hreadyout hresp hrdata* irq}]]"
puts "INTERFACE hclk to clk [worst -from [get_clocks hclk] -to [get_clocks clk]]"
puts "INTERFACE clk to hclk [worst -from [get_clocks clk] -to [get_clocks hclk]]"
puts "INTERFACE capture SRAMs to lanes [worst -from $capture_srams]"
puts "INTERFACE into capture SRAMs [worst -to $capture_srams]"
puts "INTERFACE banks to loader [worst -from $banks]"
puts "INTERFACE register file reads [worst -through [get_cells u_solver/u_regfile/*]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# AREA AND CELLS
set cells 0
set cell_area 0.0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[is_scan_flop $inst]} {
    incr flops
  }
}
puts [format "AREA placed cells %d (%d scan flops), cell area %.1f um2, SLVT %d (%.1f%%)" \
  $cells $flops $cell_area $slvt [expr {100.0 * $slvt / $cells}]]

# HALVES
# Cell area over the free area of each half, macros and their halos taken out.
set middle [expr {($core_x + $core_right) / 2}]
foreach half {west east} {
  set used($half) 0.0
  set free($half) [expr {($middle - $core_x) * ($core_top - $core_y)}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set x0 [expr {[$box xMin] / 1000.0 - 2}]
    set x1 [expr {[$box xMax] / 1000.0 + 2}]
    set height [expr {[$box getDY] / 1000.0 + 4}]
    set free(west) [expr {$free(west) - max(0, min($x1, $middle) - $x0) * $height}]
    set free(east) [expr {$free(east) - max(0, $x1 - max($x0, $middle)) * $height}]
  } else {
    set half [expr {[$box xMin] / 1000.0 < $middle ? "west" : "east"}]
    set used($half) [expr {$used($half) + $area}]
  }
}
foreach half {west east} {
  puts [format "DENSITY %s half %.1f um2 of cells in %.1f um2 free, %.1f%%" $half $used($half) \
    $free($half) [expr {100 * $used($half) / $free($half)}]]
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {$unconnected > 10} {
  puts "FAIL [expr {$unconnected - 10}] more supply pins are not on their nets"
}
if {[llength $failures]} {
  error "[llength $failures] placement checks failed"
}
puts "PLACE checks passed"
