read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]

# NEW CELLS AND THEIR NETS
# The ECO stage's log names every cell that it added.
set log [open $::env(FLOW_DIR)/eco.log]
foreach line [split [read $log] "\n"] {
  if {![regexp {^ECO cell (\S+) } $line -> name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      gui::highlight_net [$net getName] 1
    }
  }
}
close $log

set die [$block getDieArea]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 1200 -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] $::env(IMAGE)
