# Worst setup and hold paths through the ECO's new logic, at one corner, in
# func mode (constraints/func.sdc, propagated clocks) with the SPEF given.
# NEW_CELLS names a file with one new cell per line (make eco-new-paths takes
# them from the ECO stage's "ECO cell" lines). For each check it prints the
# worst path through an output pin of a new cell and the worst path into an
# input pin of a new register. Used for the run records; it judges nothing.
# Any name that matches no cell stops the script.
set corner $::env(CORNER)
read_db $::env(ODB)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*]]
    if {![llength $found]} {
      error "no $family $vt library at corner $corner"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set names [split [string trim [read [open $::env(NEW_CELLS)]]] \n]
if {![llength $names]} {
  error "no new cell in $::env(NEW_CELLS)"
}
set outputs {}
set register_inputs {}
foreach name $names {
  set cell [get_cells $name]
  if {[llength $cell] != 1} {
    error "new cell $name: [llength $cell] matches"
  }
  set master [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend outputs $pin
    } elseif {[regexp {^(SDF|DFF)} $master] && $direction eq "input" && [get_property $pin is_clock] == 0} {
      lappend register_inputs $pin
    }
  }
}
puts "NEW_PATHS $corner: [llength $names] new cells, [llength $outputs] output pins, [llength $register_inputs] register input pins"

proc worst {label args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "$label: no path"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "NEW_PATHS %s %s: slack %+.1f ps, %s to %s" $::corner $label [get_property $path slack] $start $end]
}

worst "setup through new cells" -path_delay max -through $outputs
worst "setup into new registers" -path_delay max -to $register_inputs
worst "hold through new cells" -path_delay min -through $outputs
worst "hold into new registers" -path_delay min -to $register_inputs
