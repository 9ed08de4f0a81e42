# The spine between the slices, cut into two columns and four rows. The
# clock trunk has a tap in each region and the core reset a buffer.
set block [ord::get_db_block]
set spine_left 0
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "kolda_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
}
set spine_bottom [[$block getDieArea] yMin]
set spine_top [[$block getDieArea] yMax]
set ::trunk_grid [list $spine_left $spine_bottom [expr {($spine_right - $spine_left) / 2}] \
    [expr {($spine_top - $spine_bottom) / 4}]]
set ::spine_outline [list $spine_right $spine_top]

proc region_of {x y} {
    lassign $::trunk_grid spine_left spine_bottom column_width row_height
    set column [expr {min(1, max(0, ($x - $spine_left) / $column_width))}]
    set row [expr {min(3, max(0, ($y - $spine_bottom) / $row_height))}]
    return [list $column $row]
}

proc region_centre {key} {
    lassign $::trunk_grid spine_left spine_bottom column_width row_height
    lassign [split $key _] column row
    return [list [expr {$spine_left + $column_width * (2 * $column + 1) / 2}] \
        [expr {$spine_bottom + $row_height * (2 * $row + 1) / 2}]]
}
