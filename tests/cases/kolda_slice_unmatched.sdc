source [file join [file dirname [info script]] .. .. constraints kolda_slice.func.sdc]

# a port that the slice does not have
set_input_delay -clock clk 100 [get_ports cmd_valid_missing]
