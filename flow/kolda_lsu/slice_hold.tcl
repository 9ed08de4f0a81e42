# Slice inputs that change before the slice's reference.
#
# The slice budgets (the budget manual, "Slice budgets") let a command or scan
# input change no earlier than the slice's reference: the arrival at the
# slice's clk pin plus the slice's stated insertion. The balanced clock can
# put a slice's reference after the spine's registers that drive it: on run
# kolda_lsu_balance the upper slices were 12 ps past the spine at the fast
# corner, and flat timing found their inputs up to 7.6 ps early in func mode
# (cmd_fill_data of u_slice3) and 20.5 ps early in shift mode (scan_in of
# u_slice2). Hold at the top does not see this, since the slice's timing view
# holds each input only to the slice's own registers.
#
# Each slice input whose top-side driver's earliest arrival at the fast corner
# comes less than MARGIN after the slice's reference gets delay cells ahead of
# the slice's pin, as many as the shortfall needs at DELAY each. They stand at
# the pin (the legalizer moves them to the nearest row, outside the slice's
# 2 um keep-out), so that each drives a short wire: put beside a distant
# driver instead, on a first trial, the delay cells drove the long wire to the
# pin at up to 0.81 ns of slew. The session's constraints give the mode: the command inputs and rst_n
# in func, scan_in in shift. A setup budget of 823.2 ps (7 ns in shift mode)
# stands against arrivals of at most 510 ps, so the cells cost no budget.

proc kolda_slice_hold_early {pin} {
    set early ""
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e20
                && ($early eq "" || $value < $early)} {
            set early $value
        }
    }
    return $early
}

proc kolda_slice_hold {patterns cell delay margin} {
    set block [ord::get_db_block]
    uplevel #0 [list source $::env(KOLDA_FLOW)/common/insertion.tcl]
    set insertion [slice_insertion fast]
    # arrivals brought up to date, as the clock figures' own procedures do
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set cells 0
    set pins 0
    set untimed 0
    set worst ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "kolda_slice"} {
            continue
        }
        set slice [$inst getName]
        set vertex [lindex [[sta::find_pin "$slice/clk"] vertices] 0]
        set arrival [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $arrival clk fast]} {
            error "slice_hold: no fast clk arrival at $slice/clk"
        }
        set reference [expr {[sta::time_sta_ui [dict get $arrival clk fast]] + $insertion}]
        foreach iterm [$inst getITerms] {
            set port [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    set matched 1
                }
            }
            if {!$matched} {
                continue
            }
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq ""} {
                continue
            }
            set driver_inst [$driver getInst]
            set early [kolda_slice_hold_early \
                [sta::find_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"]]
            if {$early eq ""} {
                incr untimed
                continue
            }
            set figure [expr {$early - $reference}]
            if {$worst eq "" || $figure < $worst} {
                set worst $figure
            }
            if {$figure >= $margin} {
                continue
            }
            set count [expr {int(ceil(($margin - $figure) / $delay))}]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "slice_hold: $slice/$port has no pin shape"
            }
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            set load [sta::find_pin "$slice/$port"]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
                    -buffer_name slice_hold_$::kolda_slice_hold_cells -net_name slice_hold_$::kolda_slice_hold_cells
                incr ::kolda_slice_hold_cells
                incr cells
            }
            utl::report [format "slice_hold: %s/%s %.1f ps from the reference, %d delay cells" $slice $port $figure $count]
            incr pins
        }
    }
    if {$worst eq ""} {
        error "slice_hold: no timed slice input matches $patterns"
    }
    utl::report [format "slice_hold: %d delay cells on %d slice inputs (%s); earliest %.1f ps from the reference, %d untimed" \
        $cells $pins $patterns $worst $untimed]
}
set ::kolda_slice_hold_cells 0
