set sdc_mode func
source [file join [file dirname [info script]] .. .. constraints kolda_slice.sdc]
# rst_n is taken by a register next to its pin

set_false_path -hold -from [get_ports rst_n]
