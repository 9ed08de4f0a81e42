set sdc_mode func
source [file join [file dirname [info script]] kolda_lsu.sdc]
