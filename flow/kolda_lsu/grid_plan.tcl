# Vertical straps of the top's grid: {layer width spacing pitch offset}, each
# a VDD and VSS pair, the offset counted from the core's lower left corner.
# M8 and M9 carry power alone and repeat at M7's pitch. At 32.4 um the second
# routed top's static drop was 2.36% against 1.5%, worst inside u_slice3: the
# slices' current reached their M6 pins over M8 segments 32.4 um long between
# M9 taps and M7 segments as long between M8 taps.

proc grid_straps {} {
    return {
        {M5 0.12 0.072 2.88 0.3}
        {M7 0.544 0.256 10.8 2.0}
        {M8 1.6 1.6 10.8 8.0}
        {M9 1.6 1.6 10.8 8.0}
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

# The spine's M6 straps continue the slices' own, so that they stay out of the
# reserved stripes: {offset count first} for each row of slices, counted from
# the core's bottom edge, with the net of the lower strap of each pair.
proc m6_strap_rows {} {
    set block [ord::get_db_block]
    set core_low [[$block getCoreArea] yMin]
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "kolda_slice" || [$inst getOrient] ni {R0 MX}} {
            continue
        }
        set height [$master getHeight]
        set base [[$inst getBBox] yMin]
        set straps {}
        foreach net {VDD VSS} {
            foreach mpin [[$master findMTerm $net] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M6"} {
                        continue
                    }
                    set low [$box yMin]
                    if {[$inst getOrient] eq "MX"} {
                        set low [expr {$height - [$box yMax]}]
                    }
                    lappend straps [list [expr {$base + $low - $core_low}] $net]
                }
            }
        }
        set straps [lsort -integer -index 0 $straps]
        set first [lindex $straps 0]
        lappend rows [list [dbu_um [lindex $first 0]] [expr {[llength $straps] / 2}] \
            [expr {[lindex $first 1] eq "VDD" ? "POWER" : "GROUND"}]]
    }
    return $rows
}
