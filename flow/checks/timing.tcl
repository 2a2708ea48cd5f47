source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set odb [input_file ODB]
set sdc [input_file [expr {$mode eq "shift" ? "SDC_SHIFT" : "SDC_FUNC"}]]
read_db $odb
set block [ord::get_db_block]

# LIBRARIES
# The kit's libraries of the corner for each Vt on the block, and always the
# RVT buffers, since the SDC drives the ports with one. The SRAMs have a
# typical view only, which serves every corner.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set vts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_physical $master] && [flavour $master] in {LVT SLVT RVT}} {
    dict set vts [flavour $master] 1
  }
}
foreach vt [dict keys $vts] {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $found]} {
      error "no $family $vt library at corner $corner"
    }
    read_liberty [lindex $found 0]
  }
}
if {![dict exists $vts RVT]} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]] 0]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# CLOCK NETWORK
# Every pin from the clock ports to the register and macro clock pins, through
# buffers, inverters, clock gates and any other logic, each with its role.
proc clock_network {} {
  set pins {}
  set frontier {}
  foreach port {clk hclk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port"
    }
    lappend frontier [get_nets [[$bterm getNet] getName]]
  }
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      set cell [$master getName]
      set input [get_property $pin lib_pin_name]
      if {[$master isBlock]} {
        dict set pins $pin macro
        continue
      }
      if {[string match ICG* $cell]} {
        set role [expr {$input eq "CLK" ? "gate" : "data"}]
      } elseif {[$master isSequential]} {
        dict set pins $pin [expr {$input eq "CLK" ? "register" : "data"}]
        continue
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        set role buffer
      } elseif {[regexp {^INV} $cell]} {
        set role inverter
      } else {
        set role logic
      }
      dict set pins $pin $role
      if {$role eq "data"} continue
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        dict set pins $output $role
        set next [get_nets -quiet -of_objects $output]
        if {$next ni {"" NULL}} {
          lappend frontier $next
        }
      }
    }
  }
  return $pins
}

set network [clock_network]
set tree_cells 0
dict for {pin role} $network {
  if {$role in {buffer inverter logic} && [get_property $pin direction] eq "output"} {
    incr tree_cells
  }
}

# A routed database must have a tree.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built [expr {$tree_cells > 0}]
read_sdc $sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [input_file SPEF]
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set clocks [expr {$::clock_tree_built ? "propagated through $tree_cells tree cells" : "ideal, no clock tree"}]
