source [file join [file dirname [info script]] setup.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $flow_dir/1_synth.v
link_design fogbow_iqc
read_strict_sdc constraints/flow.sdc
set_dont_use $dont_use

# OUTLINE
# Frozen at RTL freeze, when the synthesized cells and the macros filled 52% of
# this core at 2:1. A later synthesis that needs less area leaves the outline,
# the pins and the macro places where they are.
set core_width 227.340
set core_height 113.670
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The margin of 2.16 um puts the core origin on both the row grid and the M4
# track grid, so that macros placed on rows also have their pins on tracks.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "FLOORPLAN cell_area %.1f um2 macro_area %.1f um2" $cell_area $macro_area]
puts [format "FLOORPLAN core %.3f x %.3f um (%.1f um2) die %.3f x %.3f um (%.1f um2) utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 2_1_floorplan.odb
