# KOLDA_GRT_DB=5_1_grt.odb KOLDA_BLOCKAGE_DB=OUT.odb openroad -no_init -exit congestion_blockage.tcl
# The global route database counts blocked tracks (macros, power, the layer
# adjustment) as used. Routing the same database again with every net skipped
# leaves only that blockage in the gcell usage. The pins of the skipped nets
# on macros then block tracks as well, so the gcells along a macro's pin edge
# come out with too much blockage. On the third top the free tracks came out
# 5,713 short on M4 and 1,220 on M6, and the demand 1.1% and 0.8% low.
read_db $::env(KOLDA_GRT_DB)
set_thread_count 4
global_route -skip_large_fanout_nets 0 -allow_congestion -verbose
write_db $::env(KOLDA_BLOCKAGE_DB)
