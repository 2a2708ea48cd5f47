source [file join [file dirname [info script]] setup.tcl]
load_stage 2_8_ports.odb

# GLOBAL PLACEMENT
# Timing-driven against the flow SDC with ideal clocks. The target density sits
# just above the solver fence's own 62%.
global_placement -density 0.65 -timing_driven -routability_driven

save_stage 3_1_global.odb
