# usage: make -C $FLOW_HOME DESIGN_CONFIG=flow/LEVEL/config.mk WORK_HOME=FOLDER \
#     RUN_SCRIPT=scripts/hold_cells.tcl KOLDA_HOLD_DB=DATABASE CORNERS=fast run
# with DONT_USE_CELLS as flow/Makefile gives it. Counts the hold delay cells of
# a routed level by the start and end of the worst hold path through each.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(KOLDA_HOLD_DB)
if {![file readable $database] || [catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
    puts "FAIL hold_cells: cannot read $database"
    exit 1
}
set block [ord::get_db_block]

# the flow's own reading of the constraints, which hold repair saw
set parasitics [file rootname $database].spef
if {[file exists $parasitics]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $parasitics
    }
} else {
    set parasitics "none (no wires)"
}
set ::clock_tree_built 1
read_sdc $::env(KOLDA_SDC)
set_propagated_clock [all_clocks]

# cell names of hold repair, scan_hold.tcl and slice_hold.tcl
set step_names {hold {^hold[0-9]+$} scan_hold {^scan_hold_[0-9]+$} slice_hold {^slice_hold_[0-9]+$}}

proc hold_macro {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock]} {
        return ""
    }
    return [$master getName]
}

proc hold_cause {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} {
        return "output port budget"
    }
    if {[$start is_top_level_port]} {
        return "input port budget"
    }
    if {[get_property $end lib_pin_name] eq "SI"} {
        return "scan shift hop"
    }
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin lib_pin_name] eq "B1" && [string match *_scan_mux [get_full_name [$pin instance]]]} {
            return "scan shift hop"
        }
    }
    foreach pin [list $start $end] {
        set macro [hold_macro $pin]
        if {$macro eq "kolda_slice"} {
            return "slice pin"
        }
        if {$macro ne ""} {
            return "macro pin"
        }
    }
    return "register to register"
}

set logic 0
set steps [dict create]
set causes [dict create]
set untimed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr logic
    set name [$inst getName]
    set step ""
    foreach {label pattern} $step_names {
        if {[regexp $pattern $name]} {
            set step $label
        }
    }
    if {$step eq ""} {
        continue
    }
    dict incr steps $step
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend output [sta::find_pin $name/[[$iterm getMTerm] getName]]
        }
    }
    set path [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path] == 0} {
        lappend untimed $name
        continue
    }
    dict incr causes [hold_cause [lindex $path 0]]
}

set cells [tcl::mathop::+ 0 {*}[dict values $steps]]
puts "hold_cells: [$block getName] $database, parasitics $parasitics"
puts "hold_cells: $cells hold delay cells of $logic logic cells\
    ([join [lmap {step count} $steps {string cat "$step " $count}] {, }])"
foreach cause {"input port budget" "output port budget" "scan shift hop" "register to register" "macro pin" "slice pin"} {
    set count [expr {[dict exists $causes $cause] ? [dict get $causes $cause] : 0}]
    puts [format "hold_cells: %-22s %6d" $cause $count]
}
puts [format "hold_cells: %-22s %6d%s" "no timed path" [llength $untimed] \
    [expr {[llength $untimed] ? " (first [lindex $untimed 0])" : ""}]]
if {$logic == 0} {
    puts "FAIL hold_cells: no logic cells in $database"
    exit 1
}
