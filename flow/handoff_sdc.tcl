set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks once the extracted parasitics of both corners are in.
set ::clock_tree_built 1
read_db $flow_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $flow_dir/final.spef
}
read_strict_sdc constraints/$mode.sdc

# PLAIN SDC
# write_sdc resolves the mode's Tcl into plain commands, with the chosen
# reference pins named. The units line goes first, since the values are in ps
# and fF, as the kit's libraries are.
set output $flow_dir/fogbow_iqc_$mode.sdc
write_sdc -no_timestamp $output.body
set body [read [set handle [open $output.body]]]
close $handle
file delete $output.body
if {[regexp -line {^\s*source\s} $body]} {
  error "the written SDC sources another file"
}
foreach word {clock_tree_built at_mean_arrival clock_arrival} {
  if {[string first $word $body] >= 0} {
    error "the written SDC still holds '$word'"
  }
}
set handle [open $output.tmp w]
puts $handle "# fogbow_iqc, mode $mode: written by flow/handoff_sdc.tcl from constraints/$mode.sdc"
puts $handle "set_units -time ps -capacitance fF"
puts -nonewline $handle $body
close $handle
file rename -force $output.tmp $output
puts "SDC $mode: [llength [split $body \n]] lines in $output"
