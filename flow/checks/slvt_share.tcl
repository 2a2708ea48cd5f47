source [file join [file dirname [info script]] common.tcl]
open_report slvt_share

set odb [input_file ODB]
read_db $odb
set block [ord::get_db_block]

# CELLS BY FLAVOUR
# Macros and cells without logic are left out of the count.
set counts {LVT 0 SLVT 0 RVT 0 SRAM 0 other 0}
set areas {LVT 0.0 SLVT 0.0 RVT 0.0 SRAM 0.0 other 0.0}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    incr left_out
    continue
  }
  set vt [flavour $master]
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
if {$cells == 0} {
  error "no standard cells in $odb"
}

note "Cells of $odb, without macros, fill, taps and decaps ($left_out left out)."
note ""
note "| Flavour | Cells | Share of cells | Area (um2) | Share of area |"
note "|---|---|---|---|---|"
dict for {vt count} $counts {
  if {$count == 0 && $vt in {SRAM other}} continue
  set vt_area [dict get $areas $vt]
  note [format "| %s | %d | %.1f%% | %.1f | %.1f%% |" $vt $count [expr {100.0 * $count / $cells}] $vt_area \
    [expr {100.0 * $vt_area / $area}]]
}
note [format "| all | %d | | %.1f | |" $cells $area]
note ""

# VERDICT
# The share counts cells, not area.
set limit 35.0
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set text [format "SLVT %.1f%% of %d placed cells (at most %.0f%%), LVT %d, SLVT %d, RVT %d" $share $cells $limit \
  [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT]]
verdict [expr {$share <= $limit ? "PASS" : "FAIL"}] $text
