# The kit's hold delay cells, free for timing repair at the top. The platform
# bars every *xp* cell, these among them. The flow sets that list again at the
# start of each stage; the tree step sources this file before its repair.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
