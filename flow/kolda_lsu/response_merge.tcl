# The writeback register takes the OR of the four slices' responses, bit by
# bit, beside the wb_data pins at the bottom edge. Synthesis maps each bit to
# one OR4, so both upper slices' 1,024-bit responses ran the height of the
# lower spine: on the second routed top the lower spine was the congested
# half (466 tracks of global-route overflow, 7,387 detailed-routing
# violations there, with rsp_data the net named most in the congestion
# report), while the upper spine stayed clear.
#
# Each such OR4 is split here into an OR2 of the two upper slices' bits and
# an OR3 of the two lower slices' bits with that OR2's output. The placer
# pulls the OR2 toward its two inputs in the upper half, so one wire a bit
# comes down from there instead of two. The function is unchanged, which the
# sign-off's proof of the final netlist against the synthesised one checks.
#
# Only OR4 cells whose four inputs are driven straight by the four slices'
# rsp_data pins are split; the step stops if it finds none, or not one for
# each of the 1,024 bits.

proc response_merge_split {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set or2 [$db findMaster OR2x2_ASAP7_75t_L]
    set or3 [$db findMaster OR3x1_ASAP7_75t_L]
    if {$or2 eq "NULL" || $or3 eq "NULL"} {
        error "response_merge: OR2x2 or OR3x1 not in the libraries"
    }
    set upper_slices {u_slice2 u_slice3}
    set lower_slices {u_slice0 u_slice1}
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match OR4x* [[$inst getMaster] getName]]} {
            continue
        }
        set upper {}
        set lower {}
        set slices {}
        foreach pin {A B C D} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set source [$driver getInst]
            set name [$source getName]
            if {![string match rsp_data* [[$driver getMTerm] getName]]} {
                break
            }
            lappend slices $name
            if {$name in $upper_slices} {
                lappend upper $net
            } elseif {$name in $lower_slices} {
                lappend lower $net
            }
        }
        if {[llength $upper] == 2 && [llength $lower] == 2 \
                && [llength [lsort -unique $slices]] == 4} {
            lappend candidates [list $inst $upper $lower]
        }
    }
    if {[llength $candidates] != 1024} {
        error "response_merge: [llength $candidates] OR4 cells take the four slices' responses, not 1024"
    }
    set index 0
    foreach candidate $candidates {
        lassign $candidate inst upper lower
        set output [[$inst findITerm Y] getNet]
        set name [$inst getName]
        set merged [odb::dbNet_create $block "rsp_merge_upper_$index"]
        set upper_or [odb::dbInst_create $block $or2 "rsp_merge_upper_or_$index"]
        [$upper_or findITerm A] connect [lindex $upper 0]
        [$upper_or findITerm B] connect [lindex $upper 1]
        [$upper_or findITerm Y] connect $merged
        odb::dbInst_destroy $inst
        set final_or [odb::dbInst_create $block $or3 "rsp_merge_or_$index"]
        [$final_or findITerm A] connect [lindex $lower 0]
        [$final_or findITerm B] connect [lindex $lower 1]
        [$final_or findITerm C] connect $merged
        [$final_or findITerm Y] connect $output
        incr index
    }
    utl::report "response_merge: $index OR4 cells split into an upper OR2 and an OR3"
}

response_merge_split
