# setup repair at placement
# The spine's CO and TC stages close only with sizing, buffering and SLVT
# cells on their paths, which the stock flow leaves until after the clock
# tree. Two passes of setup repair run here, on the flow's reading of the
# SDC. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
foreach pass {1 2} {
    repair_timing -setup -repair_tns 100 -verbose
    detailed_placement
    estimate_parasitics -placement
}
puts "placement violations after repair: [check_placement -verbose]"

# buffers added by placement and repair join the supply nets
global_connect
