# setup repair at placement
# The stock flow repairs setup only after the clock tree. Two passes run here,
# on the flow's reading of the SDC, so that a stage that misses after
# placement is sized, buffered and given SLVT cells before the tree is built.
# Hold waits for the tree.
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
