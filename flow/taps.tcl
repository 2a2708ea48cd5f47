source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_pins.odb

# TAPS
# The kit allows 30 um from a tap. Rows are cut 2 um around each macro, and the
# end caps are taps too, so the short rows in the channels between SRAMs are
# tapped at both ends.
tapcell -distance 30 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

save_stage 2_4_taps.odb
