source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(KOLDA_CHECK_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

proc check {name ok detail} {
    puts "CHECK [expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

# constraints, in the mode that KOLDA_MODE names (flow reads the SDC without
# one). In shift mode OpenSTA passes no clock through a clock gate whose test
# enable is held at 1, so the gated registers read as unconstrained there;
# sign-off times them, and the flow's reading, with scan_en free, covers
# their paths.
set mode $::env(KOLDA_MODE)
if {$mode ne "flow"} {
    set sdc_mode $mode
}
puts "SDC BEGIN $mode"
read_sdc $::env(KOLDA_SDC)
puts "SDC END $mode"
estimate_parasitics -placement
with_output_to_variable report {
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops
}
set lines [llength [lsearch -all -inline -not [split [string trim $report] "\n"] {}]]
check "constrained $mode" [expr {$lines == 0}] \
    [expr {$lines == 0 ? "every endpoint constrained" : [string range $report 0 400]}]
if {$mode eq "flow"} {
    exit
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "[$inst getName] outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "[$inst getName] off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "[$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check macros [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "[llength $boxes] macros placed, inside the die, apart"}]
set violations [check_placement -verbose]
if {$violations eq ""} {
    set violations 0
}
check placement [expr {$violations == 0}] "$violations placement violations"

# supplies
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check "supply pins" [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "[llength $open] open, first [lindex $open 0]" : "every cell's supply pins on a net"}]
foreach net {VDD VSS} {
    set result [catch {check_power_grid -net $net} message]
    check "grid $net" [expr {$result == 0}] [expr {$result ? $message : "connected"}]
}
