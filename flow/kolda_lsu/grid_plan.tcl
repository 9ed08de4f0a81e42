# Straps of the top's grid: {layer width spacing pitch offset}, each a VDD and
# VSS pair, the offset counted from the core's lower left corner.

proc grid_straps {} {
    return {
        {M5 0.12 0.072 2.88 0.3}
        {M6 0.288 0.096 5.76 2.5}
        {M7 0.544 0.256 10.8 2.0}
        {M8 1.6 1.6 32.4 8.0}
        {M9 1.6 1.6 32.4 8.0}
    }
}

# whether a vertical track at x would run into a strap of the layer
proc strap_column {layer_name x} {
    set core_low [dbu_um [[[ord::get_db_block] getCoreArea] xMin]]
    foreach strap [grid_straps] {
        lassign $strap layer width spacing pitch offset
        if {$layer ne $layer_name} {
            continue
        }
        set clearance 0.1
        set phase [expr {fmod($x - $core_low - $offset + $clearance, $pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $pitch}]
        }
        return [expr {$phase < 2 * $width + $spacing + 2 * $clearance}]
    }
    return 0
}
