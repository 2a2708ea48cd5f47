# MIRRORING AFTER DETAILED PLACEMENT
# The legalizer's mirror step on the detailed placement, read from file as
# the first command of a fresh session. flow/mirror.tcl gives the reason.
read_db $::env(FLOW_DIR)/3_3_legal.odb
optimize_mirroring
check_placement -verbose

source [file join [file dirname [info script]] setup.tcl]

# The port registers were held in place through placement, and so the mirror
# step left them as they are. Later stages may resize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [is_scan_flop $inst]} {
    $inst setPlacementStatus PLACED
  }
}

save_stage 3_3_place.odb
