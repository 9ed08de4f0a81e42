# The stitcher ran after global placement and took a gate's flops, or a
# region of its own grid, as one branch. The trunk's regions and the gate
# clones (clock_trunk.tcl) then split some of its hops over two clock nets
# that part near the root, so each such hop gets a DLLx1 here, on the
# launching flop's branch net, where the builder takes it as a sink.

# the common stitcher, given no chains, only collects the scan elements
set chains $::env(KOLDA_SCAN_CHAINS)
set ::env(KOLDA_SCAN_CHAINS) {}
source $::env(KOLDA_FLOW)/common/scan_stitch.tcl
set ::env(KOLDA_SCAN_CHAINS) $chains
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

# branch nets: each tap, each gate's or clone's output, and hclk
set ::scan_branch_kinds {}
foreach name $::clock_trunk_taps {
    dict set ::scan_branch_kinds $name tap
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate [$inst getName]
        regexp {^(.*)_r\d+_\d+$} $gate -> gate
        dict set ::scan_branch_kinds [[[$inst findITerm GCLK] getNet] getName] [list gate $gate]
    }
}
dict set ::scan_branch_kinds [[[$block findBTerm hclk] getNet] getName] port

# the branch net above a clock pin, through buffers and inverters
proc clock_branch {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL" && ![dict exists $::scan_branch_kinds [$net getName]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            error "scan_lockup: [[$iterm getInst] getName] is clocked from no branch of the tree"
        }
        if {[string match *INV* [[[$driver getInst] getMaster] getName]]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
        error "scan_lockup: [[$iterm getInst] getName] has no clock"
    }
    # the latch goes on the branch net and must see the flop's clock phase
    if {$inversions % 2} {
        error "scan_lockup: [[$iterm getInst] getName] is clocked through an odd number of inverters"
    }
    return $net
}

proc hop_kind {launch capture} {
    set launch_kind [dict get $::scan_branch_kinds [$launch getName]]
    set capture_kind [dict get $::scan_branch_kinds [$capture getName]]
    if {[lindex $launch_kind 0] eq "gate" && $launch_kind eq $capture_kind} {
        return clone
    }
    if {$launch_kind eq "tap" && $capture_kind eq "tap"} {
        return tap
    }
    return other
}

set scan_flops {}
foreach element $elements {
    dict set scan_flops [[lindex $element 2] getName] 1
}

# Each scan input is traced back through buffers and inverters to the flop
# that launches into it. A stitcher's latch on the way already locks the hop,
# but it was clocked from the launching flop's net before the clones took
# some of those nets apart, so it follows the flop to its branch.
set hops 0
set within 0
set counts [dict create clone 0 tap 0 other 0]
set moved 0
set latches 0
foreach element $elements {
    lassign $element - - capture scan_input
    set net [$scan_input getNet]
    set stitched NULL
    set launch NULL
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match DLL* $master_name]} {
            set stitched $inst
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            if {[dict exists $scan_flops [$inst getName]]} {
                set launch $inst
            }
            break
        }
    }
    if {$launch eq "NULL"} {
        continue
    }
    incr hops
    set launch_branch [clock_branch [$launch findITerm CLK]]
    if {$stitched ne "NULL"} {
        if {[clock_branch [$stitched findITerm CLK]] ne $launch_branch} {
            [$stitched findITerm CLK] disconnect
            [$stitched findITerm CLK] connect $launch_branch
            incr moved
        }
        continue
    }
    set capture_branch [clock_branch [$capture findITerm CLK]]
    if {$capture_branch eq $launch_branch} {
        incr within
        continue
    }
    dict incr counts [hop_kind $launch_branch $capture_branch]

    # the latch takes the scan input alone, so the flop's functional loads
    # stay on its output net
    set name scan_lockup_tree_$latches
    set latch [odb::dbInst_create $block $lockup_master $name]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect [$scan_input getNet]
    [$latch findITerm CLK] connect $launch_branch
    $scan_input disconnect
    $scan_input connect $output
    [$latch findITerm Q] connect $output
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    incr latches
}
utl::report "scan_lockup: $hops hops from a spine flop, $within inside a branch"
utl::report "scan_lockup: [dict get $counts clone] between a gate and its clone, [dict get $counts tap] between two taps, [dict get $counts other] others"
utl::report "scan_lockup: $latches lock-up latches added, $moved stitched latches moved to their launching flop's branch"
