source [file join [file dirname [info script]] common.tcl]
open_report outline

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Cell area and macro area in um2, cells without logic apart.
proc used_area {block} {
  set cells 0.0
  set macros 0.0
  set physical 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[is_physical $master]} {
      set physical [expr {$physical + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros $physical]
}

set odb [input_file ODB]
set floorplan_odb [input_file FLOORPLAN_ODB]
set block [open_block $odb]
set start [open_block $floorplan_odb]

# OUTLINE
note "Outline of $odb."
note ""
note "| Figure | Width (um) | Height (um) | Area (um2) | Aspect |"
note "|---|---|---|---|---|"
foreach {name box} [list Die [$block getDieArea] Core [$block getCoreArea]] {
  set width [microns $block [$box dx]]
  set height [microns $block [$box dy]]
  set aspect($name) [expr {$width / $height}]
  set box_area($name) [expr {$width * $height}]
  note [format "| %s | %.3f | %.3f | %.1f | %.3f |" $name $width $height $box_area($name) $aspect($name)]
}
note ""

# UTILIZATION
# Cells and macros over the core area, as the floorplan sizes the core. Taps,
# fill and decaps are counted apart.
set start_core [$start getCoreArea]
set start_core_area [expr {[microns $start [$start_core dx]] * [microns $start [$start_core dy]]}]
lassign [used_area $start] start_cells start_macros start_physical
lassign [used_area $block] cells macros physical
set start_use [expr {100 * ($start_cells + $start_macros) / $start_core_area}]
set placed_use [expr {100 * ($cells + $macros) / $box_area(Core)}]
note "| Stage | Cells (um2) | Macros (um2) | Taps, fill, decaps (um2) | Utilization |"
note "|---|---|---|---|---|"
note [format "| Floorplan | %.1f | %.1f | %.1f | %.2f%% |" $start_cells $start_macros $start_physical $start_use]
note [format "| Placed | %.1f | %.1f | %.1f | %.2f%% |" $cells $macros $physical $placed_use]
note ""

# VERDICT
# The die and core as frozen at RTL freeze, when the floorplan held 52% at 2:1.
# A smaller synthesis leaves the outline, so the floorplan's utilization may
# lie between 46% and 52.5%.
set failures {}
if {$start_use < 46.0 || $start_use > 52.5} {
  lappend failures [format "floorplan utilization %.2f%% is outside 46 to 52.5%%" $start_use]
}
foreach {name box width height} [list Die [$block getDieArea] 231.66 117.99 Core [$block getCoreArea] 227.34 113.67] {
  if {abs([microns $block [$box dx]] - $width) > 0.0005 || abs([microns $block [$box dy]] - $height) > 0.0005} {
    lappend failures [format "%s %.3f x %.3f um is not the frozen %.2f x %.2f um" [string tolower $name] \
      [microns $block [$box dx]] [microns $block [$box dy]] $width $height]
  }
}
if {abs([microns $block [[$block getCoreArea] dx]] - [microns $start [$start_core dx]]) > 0.001
    || abs([microns $block [[$block getCoreArea] dy]] - [microns $start [$start_core dy]]) > 0.001} {
  lappend failures "the core of $odb differs from that of $floorplan_odb"
}
foreach failure $failures {
  note "problem: $failure"
}
set text [format "core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um, utilization %.2f%% at the floorplan and %.2f%% placed" \
  [microns $block [[$block getCoreArea] dx]] [microns $block [[$block getCoreArea] dy]] $aspect(Core) \
  [microns $block [[$block getDieArea] dx]] [microns $block [[$block getDieArea] dy]] $start_use $placed_use]
verdict [expr {[llength $failures] ? "FAIL" : "PASS"}] $text
