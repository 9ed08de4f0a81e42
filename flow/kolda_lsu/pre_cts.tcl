source $::env(KOLDA_FLOW)/common/pre_cts.tcl

# The tree builder would put the SRAMs on the slices' macro tree and clock
# them well before the flops. Their clock pins are taken off the net here and
# joined to the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "kolda_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && $net ne "NULL"} {
            lappend ::sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
utl::report "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
