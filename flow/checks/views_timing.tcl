source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set tolerance [expr {double($::env(VIEW_TOLERANCE_PS))}]
set view [file join $views_dir fogbow_iqc_[dict get {SS slow FF fast} $corner].lib]
open_report views_check_timing_$corner

# READ THE VIEW
# The checks and clock-to-output tables of write_timing_model, by port:
# {port {clock,TYPE {rise value fall value}}}, TYPE being setup, hold or
# output (a table as {index values}).
proc read_view {path} {
  set handle [open $path]
  set header {}
  set arcs {}
  set index {}
  set templates {}
  set pin ""
  set clock ""
  set type ""
  set table ""
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^nom_(voltage|temperature)\s*:\s*([-\d.]+)} $line -> name value]} {
      dict set header $name $value
    } elseif {[regexp {^lu_table_template\((\w+)\)} $line -> template]} {
      set table template:$template
    } elseif {[regexp {^index_1\("([^"]*)"\)} $line -> values] && [string match template:* $table]} {
      dict set templates [string range $table 9 end] [split [string map {" " ""} $values] ,]
    } elseif {[regexp {^pin\("?([^")]+)"?\)} $line -> pin]} {
      set clock ""
    } elseif {[regexp {^related_pin\s*:\s*"?(\w+)"?} $line -> clock]} {
    } elseif {[regexp {^timing_type\s*:\s*(\w+)} $line -> timing_type]} {
      set type [dict get {setup_rising setup hold_rising hold rising_edge output
        min_clock_tree_path tree_min max_clock_tree_path tree_max} $timing_type]
    } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table template]} {
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    } elseif {[regexp {^(rise_transition|fall_transition)} $line]} {
      set table ""
    } elseif {[regexp {^values\("([^"]*)"\)} $line -> values] && $table ne "" && ![string match template:* $table]} {
      set values [split [string map {" " ""} $values] ,]
      if {$type in {tree_min tree_max}} {
        dict set arcs $pin $pin,$type $edge [lindex $values 0]
      } elseif {$type eq "output"} {
        dict set arcs $pin $clock,$type $edge [list [dict get $templates $template] $values]
      } else {
        dict set arcs $pin $clock,$type $edge [lindex $values 0]
      }
      set table ""
    } elseif {[regexp {^capacitance\s*:\s*([\d.]+)} $line -> value] && $pin ne ""} {
      dict set header capacitance,$pin $value
    }
  }
  close $handle
  return [list $header $arcs]
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

if {![file readable $view]} {
  note "problem: no view $view"
  verdict FAIL "no Liberty view for $corner"
}
lassign [read_view $view] header arcs
if {![dict size $arcs]} {
  note "problem: no timing arcs in $view"
  verdict FAIL "no arcs read from [file tail $view]"
}

# CORNER OF THE VIEW
set expected [dict get {SS {0.63 100} FF {0.77 0}} $corner]
set problems {}
foreach name {voltage temperature} value $expected {
  if {![dict exists $header $name] || abs([dict get $header $name] - $value) > 1e-6} {
    lappend problems "nominal $name of the view is [expr {[dict exists $header $name] ? [dict get $header $name] : {missing}}], $value expected at $corner"
  }
}

# BLOCK NETLIST AND PARASITICS
# The kit's libraries of the corner, the macros' single view, the hand-off
# netlist and SPEF, and the constraints the views were written from.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$lef.lef
}
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog [input_file NETLIST]
link_design fogbow_iqc
read_spef [input_file SPEF_FILE]
read_sdc [input_file SDC_VIEWS]

# Every input launches on clk at 0 with no delay and no driver, as the model
# is made. With hclk at twice the period, the tightest setup window is then
# 1,000 ps to either clock, and the tightest hold window 0.
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk hclk}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set window 1000.0

# COMPARISON
# Each port's worst check at each edge: the view's largest margin over its
# clocks against the netlist's slack at the port. rst_n is left out, since its
# arc is the bound to the reset synchronizer and not a setup check.
set compared 0
set worst_difference 0.0
set worst_item ""
set by_type {setup 0.0 hold 0.0 output 0.0}
dict for {port entries} $arcs {
  if {$port eq "rst_n"} continue
  set margins {}
  dict for {key edges} $entries {
    lassign [split $key ,] clock type
    if {$type in {tree_min tree_max}} continue
    dict for {edge value} $edges {
      if {$type eq "output"} {
        set value [interpolate $value [dict get $header capacitance,$port]]
      }
      if {![dict exists $margins $type,$edge] || $value > [dict get $margins $type,$edge]} {
        dict set margins $type,$edge $value
      }
    }
  }
  dict for {key value} $margins {
    lassign [split $key ,] type edge
    set side [expr {$type eq "hold" ? "min" : "max"}]
    set slack [get_property [get_ports $port] slack_${side}_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend problems "$port $type $edge: the view has [format %.1f $value] ps, the netlist times no such path"
      continue
    }
    set flat [expr {$type eq "hold" ? -$slack : $window - $slack}]
    incr compared
    set difference [expr {$value - $flat}]
    if {abs($difference) > abs([dict get $by_type $type])} {
      dict set by_type $type $difference
    }
    if {abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
      set worst_item [format "%s %s %s, view %.1f ps, netlist %.1f ps" $port $type $edge $value $flat]
    }
    if {abs($difference) > $tolerance} {
      lappend problems [format "%s %s %s: view %.1f ps, netlist %.1f ps, %+.1f ps apart" \
        $port $type $edge $value $flat $difference]
    }
  }
}

# MISSING ARCS
# A port that the netlist times must have its checks or its clock-to-output
# arc in the view.
set missing 0
foreach port [concat $inputs [all_outputs]] {
  set name [get_name $port]
  if {$name eq "rst_n"} continue
  set types [expr {[get_property $port direction] eq "input" ? {setup hold} : {output}}]
  foreach type $types {
    set side [expr {$type eq "hold" ? "min" : "max"}]
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    # An unconnected port reads a slack of 0 with no path behind it.
    set direction [expr {$type eq "output" ? "-to" : "-from"}]
    if {$slack == 0.0 && ![llength [find_timing_paths $direction $port -path_delay $side]]} continue
    set found 0
    if {[dict exists $arcs $name]} {
      foreach key [dict keys [dict get $arcs $name]] {
        if {[lindex [split $key ,] 1] eq $type} {
          set found 1
        }
      }
    }
    if {!$found} {
      incr missing
      lappend problems "$name: the netlist times its $type path, the view has no such arc"
    }
  }
}

# INSERTION DELAY
# The views' clock tree path arcs against the netlist's clock arrivals at the
# register clock pins, as information.
foreach clock {clk hclk} {
  set low ""
  set high ""
  if {[dict exists $arcs $clock $clock,tree_min rise]} {
    set low [dict get $arcs $clock $clock,tree_min rise]
    set high [dict get $arcs $clock $clock,tree_max rise]
  }
  set early {}
  set late {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] != 1 || [get_name [get_property $pin clocks]] ne $clock} continue
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master isBlock]} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $early]} {
    note [format "%s insertion: view %s to %s ps, netlist %.1f to %.1f ps at %d register clock pins" $clock \
      [expr {$low eq "" ? "none" : [format %.1f $low]}] [expr {$high eq "" ? "none" : [format %.1f $high]}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $early]]
  }
}

note "View [file tail $view] at $corner against [file tail $::env(NETLIST)] and [file tail $::env(SPEF_FILE)]"
note [format "worst setup %+.1f ps, hold %+.1f ps, clock to output %+.1f ps (view minus netlist), limit %.1f ps" \
  [dict get $by_type setup] [dict get $by_type hold] [dict get $by_type output] $tolerance]
note "worst: $worst_item"
foreach problem [lrange $problems 0 19] {
  note "problem: $problem"
}
set text [format "%s: %d arcs, worst %+.1f ps apart (limit %.0f)" $corner $compared $worst_difference $tolerance]
if {[llength $problems]} {
  verdict FAIL "[llength $problems] problems, first: [lindex $problems 0]; $text"
}
verdict PASS $text
