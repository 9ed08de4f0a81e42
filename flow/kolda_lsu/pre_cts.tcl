source $::env(KOLDA_FLOW)/common/pre_cts.tcl

# The tree builder would put the SRAMs, the slices and every clock gate on
# one macro tree balanced to the slices' internal insertion, ahead of a delay
# chain that feeds the registers, so the gates and SRAMs were clocked some
# 300 ps before the registers that drive their enables and inputs. The SRAM
# and slice clock pins are taken off the net here: the tree then serves the
# registers and gates alone, the SRAMs join its leaves after it is built,
# and the slices get a branch of their own from the root (post_cts.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
set ::slice_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || $net eq "NULL"} {
            continue
        }
        if {[$master getName] eq "kolda_slice"} {
            lappend ::slice_clock_pins [list $iterm [$net getName]]
        } else {
            lappend ::sram_clock_pins [list $iterm [$net getName]]
        }
        $iterm disconnect
    }
}
utl::report "pre_cts: [llength $::sram_clock_pins] SRAM and [llength $::slice_clock_pins] slice clock pins taken off the tree"

# The lock-up latches behind a slice's scan_out pins are clocked with the
# slice: their clock pins leave the tree with the slice's and join the
# slice's own clock buffer after it.
set ::slice_lockup_pins {}
foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} {
        continue
    }
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "kolda_slice"} {
        dict lappend ::slice_lockup_pins [[$driver getInst] getName] "[$inst getName]/CLK"
        [$inst findITerm CLK] disconnect
    }
}
utl::report "pre_cts: [llength [concat {*}[dict values $::slice_lockup_pins]]] lock-up latch clock pins go with the slices"
source $::env(KOLDA_FLOW)/common/floorplan_util.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/clock_trunk.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/scan_lockup.tcl
