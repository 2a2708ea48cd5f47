# Writes the orientation of every cell of a database, one "name orient" line
# each, sorted by name, so that the databases of repeated stage runs can be
# compared cell by cell (flow/analysis/orient_diff.py).
# ODB=<database> OUT=<file> openroad -exit -no_init flow/analysis/orients.tcl
read_db $::env(ODB)
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend lines "[$inst getName] [$inst getOrient]"
}
set out [open $::env(OUT) w]
puts $out [join [lsort $lines] "\n"]
close $out
puts "ORIENTS [llength $lines] cells written to $::env(OUT)"
