set sdc_mode func
set timing_view 1
source [file join [file dirname [info script]] flow.sdc]
