set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_clocked_stage 5_3_last.odb

# FILLER CELLS
# Every free site of every row, so that the wells and rails run unbroken. SLVT
# cells sit in their own implant, which takes SLVT fillers beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

save_stage 5_4_fill.odb
