# the functional constraints with undriven clock ports, for write_timing_model
set ::lane_views 1
source [file join [file dirname [info script]] func.sdc]
unset ::lane_views
