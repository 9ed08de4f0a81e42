# At least a third of the M6 tracks over the slice is left to the top: 31 of
# every 90 tracks (1.984 of 5.76 um). With 30 the stripes came to 930 of 2,817
# tracks, 9 short of a third, since the partial periods at the ends hold none.
# The slice's M6 straps, a VDD and VSS pair, sit in the middle of the tracks
# between two reserved stripes.

proc m6_period {} {
    return 90
}

proc m6_reserved {} {
    return 31
}

proc m6_track_y {track} {
    return [track_y M6 $track]
}

proc m6_track_at {y} {
    return [track_at M6 $y]
}

# the first reserved track, chosen so that the stripes lie evenly about the
# middle of the slice and a mirrored copy finds them within a track
proc m6_first_reserved {} {
    return [expr {(([track_count M6] - [m6_reserved]) % [m6_period]) / 2}]
}

# {first last} of each reserved stripe
proc m6_reserved_tracks {} {
    set stripes {}
    set count [track_count M6]
    for {set first [m6_first_reserved]} {$first + [m6_reserved] <= $count} {incr first [m6_period]} {
        lappend stripes [list $first [expr {$first + [m6_reserved] - 1}]]
    }
    return $stripes
}

proc m6_strap_pitch {} {
    return [expr {[m6_track_y [m6_period]] - [m6_track_y 0]}]
}

# the VDD strap's lower edge in the first period; VSS follows 0.384 um above
proc m6_strap_offset {} {
    set middle [expr {[m6_first_reserved] + [m6_reserved] + ([m6_period] - [m6_reserved] - 1) / 2.0}]
    return [expr {[m6_track_y $middle] - 0.336}]
}

# tracks where a signal pin can stand: two tracks clear of the stripes, whose
# routing obstruction runs to the die's edge, and clear of the straps by
# 0.2 um. A pin on the track next to a stripe left the router no legal way in
# (M6 spacing and end-of-line markers at 26 to 36 pins).
proc m6_pin_tracks {} {
    set reserved {}
    foreach stripe [m6_reserved_tracks] {
        lassign $stripe first last
        for {set track [expr {$first - 2}]} {$track <= $last + 2} {incr track} {
            dict set reserved $track 1
        }
    }
    set count [track_count M6]
    set strap_low [m6_strap_offset]
    set free {}
    for {set track 1} {$track < $count - 1} {incr track} {
        if {[dict exists $reserved $track]} {
            continue
        }
        set phase [expr {fmod([m6_track_y $track] - $strap_low + 0.2, [m6_strap_pitch])}]
        if {$phase >= 0.672 + 0.4} {
            dict set free $track 1
        }
    }
    return $free
}
