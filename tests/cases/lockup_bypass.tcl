# usage: KOLDA_CHECK_ODB=IN KOLDA_BYPASS_ODB=OUT openroad -no_init -exit tests/cases/lockup_bypass.tcl
# Copies a database with its first tree-step lock-up latch taken out of its
# scan hop: the latch's loads move onto its D net and the latch is removed.
read_db $::env(KOLDA_CHECK_ODB)
set block [ord::get_db_block]
set latch NULL
foreach inst [$block getInsts] {
    if {[string match scan_lockup_tree_* [$inst getName]]} {
        set latch $inst
        break
    }
}
if {$latch eq "NULL"} {
    puts "lockup_bypass: no tree-step lock-up latch in $::env(KOLDA_CHECK_ODB)"
    exit 1
}
set data [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $latch} {
        $iterm disconnect
        $iterm connect $data
    }
}
puts "lockup_bypass: [$latch getName] taken out"
odb::dbInst_destroy $latch
write_db $::env(KOLDA_BYPASS_ODB)
