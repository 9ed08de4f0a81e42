# M6 straps stop short of the pin edge
# The M6 signal pins on the east edge share rows with the ends of the M6
# supply straps, and the router could not reach about 30 of them without
# breaking M6 spacing to the strap. Each strap and its end vias stop 1 um
# inside the edge, which leaves the pins room to drop to M5.
set block [ord::get_db_block]
set edge [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu 1.0]}]
set m6 [[ord::get_db_tech] findLayer M6]
set trimmed 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[[$box getBlockVia] getTopLayer] eq $m6 && [$box xMax] > $edge} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[$box getTechLayer] ne $m6 || [$box xMax] <= $edge || [$box xMin] >= $edge} {
                continue
            }
            set shape [$box getWireShapeType]
            odb::dbSBox_create $swire $m6 [$box xMin] [$box yMin] $edge [$box yMax] $shape
            odb::dbSBox_destroy $box
            incr trimmed
        }
    }

    # the supply pins drawn on the straps
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set pin [odb::dbBPin_create $bterm]
        foreach box [$bpin getBoxes] {
            set right [$box xMax]
            if {[$box getTechLayer] eq $m6 && $right > $edge} {
                set right $edge
            }
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] $right [$box yMax]
        }
        $pin setPlacementStatus [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
    }
}
utl::report "trim_straps: $trimmed M6 straps end 1 um inside the east edge"

# Repair on the global route keeps slew 30% inside Liberty's limit, not the
# flow's 20%: one 24-load net of the routed slice read 250 ps on the global
# route's estimate and 334 ps extracted, over the 320 ps limit, and its
# driver already had its SLVT twin.
set ::env(SLEW_MARGIN) 30
