# SRAM clock pins onto the leaf net of the nearest register whose clock
# comes from the same root through buffers alone, so no clock gate's branch
set block [ord::get_db_block]

proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

set leaves {}
set roots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set name [$net getName]
        if {![dict exists $roots $name]} {
            dict set roots $name [tree_root $net]
        }
        lappend leaves [list [$inst getLocation] $net [dict get $roots $name]]
    }
}

foreach entry $::sram_clock_pins {
    lassign $entry iterm root
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf location net leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts: no leaf of $root near [[$iterm getInst] getName]"
    }
    $iterm connect $best
    utl::report "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

source $::env(KOLDA_FLOW)/common/post_cts.tcl
