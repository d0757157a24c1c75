# the functional constraints with scan_en left free, so that the flow repairs hold on shift paths
set ::scan_free 1
source [file join [file dirname [info script]] func.sdc]
unset ::scan_free
