source [file join [file dirname [info script]] setup.tcl]
load_stage 3_2_stitch.odb

# ELECTRICAL REPAIR
# A buffer at every port, then slew, capacitance and fanout repair, which also
# builds the scan_en tree. Clocks are still ideal.
buffer_ports -inputs -outputs

# SAMPLE BUS DELAY CELLS
# The sample bus has no minimum input delay, and its capture registers sit at
# the pins, so a bit whose register is near the mean arrival needs about 30 ps
# of hold at FF, which a BUFx2 port buffer (13 ps) does not give. Its port
# buffers are HB4xp67 delay cells (31 ps at FF) and stay as they are, and hold
# repair pads the bits whose registers arrive later.
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set delay_insts {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match smp_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $delay_cell
      lappend delay_insts $inst
    }
  }
}

# global_connect leaves held cells alone, so the supply pins are joined first.
global_connect
foreach inst $delay_insts {
  set_dont_touch [get_cells [$inst getName]]
}
puts "PORTS [llength $delay_insts] sample bus port buffers made delay cells"
repair_design
global_connect

# Global placement leaves some cells of other units inside the fence.
join_fence

# DETAILED PLACEMENT
# The mirror step follows in a stage of its own (flow/place_mirror.tcl).
detailed_placement
check_placement -verbose

save_stage 3_3_legal.odb
