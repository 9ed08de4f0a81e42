source $::env(SCRIPTS_DIR)/util.tcl

set level $::env(DESIGN_NAME)
set mode $::env(KOLDA_MODE)
set out $::env(KOLDA_HANDOFF_OUT)
set mode_sdc $::env(KOLDA_MODE_SDC)

# With scan_en held high, OpenSTA finds no clock through the kit's clock gates
# (ICG*), whose clock arc carries a when condition on ENA and SE. Sign-off
# reads the gates without that condition, and so do these sessions, from
# copies of the corner's sequential libraries.
set corner_libraries "[string toupper $::env(CORNERS)]_LIB_FILES"
set libraries {}
foreach library $::env($corner_libraries) {
    if {![string match *_SEQ_* [file tail $library]]} {
        lappend libraries $library
        continue
    }
    set in [open $library]
    set lines [split [read $in] "\n"]
    close $in
    set kept {}
    set group ""
    set dropped 0
    foreach line $lines {
        regexp {^\s*(\w+)\s*\(.*\)\s*\{} $line -> group
        if {$group eq "timing" && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {!$dropped} {
        error "handoff sdc: no clock gate condition in $library"
    }
    file mkdir $::env(OBJECTS_DIR)/sdc_$mode
    set copy $::env(OBJECTS_DIR)/sdc_$mode/[file tail $library]
    set stream [open $copy w]
    puts -nonewline $stream [join $kept "\n"]
    close $stream
    lappend libraries $copy
}
set ::env($corner_libraries) $libraries

# the layout as sign-off times it: one corner, the level's parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
if {$level eq "kolda_lsu" && ![llength [get_lib_cells -quiet */kolda_slice]]} {
    read_liberty -corner $corner $::env(KOLDA_SLICE_VIEWS)/kolda_slice_$corner.lib
}
read_db $::env(KOLDA_HANDOFF_ODB)
read_spef $out/${level}_$corner.spef
set handed $out/$level.$mode.$corner.sdc
set ::clock_tree_built 1

# Every SDC command that the mode's files call is recorded with the file and
# line that call it, and the lines that write_sdc gives after it are its own.
# That ties each resolved line to the comment above its source.
set snapshot $::env(OBJECTS_DIR)/${level}_$mode.$corner.snapshot.sdc
set calls {}
set owner [dict create]

proc written_lines {path} {
    write_sdc -no_timestamp -digits 4 $path
    set in [open $path]
    set text [read $in]
    close $in
    set lines {}
    foreach line [split [string map [list "\\\n" ""] $text] "\n"] {
        regsub -all {\s+} [string trim $line] " " line
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend lines $line
    }
    return $lines
}

proc record_call {command frame} {
    global calls owner snapshot
    # a call from inside another command is part of that command's lines
    if {[dict get $frame type] ne "source"} {
        return
    }
    set index [llength $calls]
    lappend calls [list $command [dict get $frame file] [dict get $frame line]]
    foreach line [written_lines $snapshot] {
        if {![dict exists $owner $line]} {
            dict set owner $line $index
        }
    }
}

set recorded {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_clock_transition set_propagated_clock set_clock_sense set_sense set_case_analysis
    set_disable_timing set_false_path set_max_delay set_min_delay set_multicycle_path group_path
    set_data_check set_timing_derate set_driving_cell set_drive set_input_transition set_load
    set_input_delay set_output_delay set_max_transition set_max_capacitance set_max_fanout
    set_logic_zero set_logic_one set_ideal_network set_ideal_latency
}
foreach command $recorded {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::handoff_$command
    # OpenSTA reads the caller's frames as lists, so the call is built by linsert
    proc ::$command {args} [string map [list COMMAND $command] {
        set frame [info frame -1]
        set result [uplevel 1 [linsert $args 0 ::handoff_COMMAND]]
        record_call COMMAND $frame
        return $result
    }]
}

# lines written before the constraints are nobody's
foreach line [written_lines $snapshot] {
    dict set owner $line -1
}
source $mode_sdc
foreach command $recorded {
    if {[info commands ::handoff_$command] ne ""} {
        rename ::$command ""
        rename ::handoff_$command ::$command
    }
}
set_propagated_clock [all_clocks]
set final [written_lines $snapshot]

# The comment block above a call, past the other commands of its group and
# over whole if blocks, but never into another branch of its own if.
array set source_text {}
proc comment_above {file line} {
    global source_text
    if {![info exists source_text($file)]} {
        set in [open $file]
        set source_text($file) [split [read $in] "\n"]
        close $in
    }
    set lines $source_text($file)
    set depth 0
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {[string index $text 0] eq "#"} {
            if {$depth == 0} {
                break
            }
            continue
        }
        if {$depth == 0 && ($text eq "" || [regexp {^\}.*\{$} $text])} {
            return [list $file:$index {}]
        }
        incr depth [expr {[regexp -all {\}} $text] - [regexp -all {\{} $text]}]
        set depth [expr {max($depth, 0)}]
    }
    set block {}
    while {$index >= 0 && [string index [string trim [lindex $lines $index]] 0] eq "#"} {
        set block [linsert $block 0 [string trim [lindex $lines $index]]]
        incr index -1
    }
    return [list $file:$index $block]
}

# resolved lines by the call that gave them
set groups [dict create]
set propagated {}
foreach line $final {
    if {[string match "current_design *" $line]} {
        continue
    }
    if {[string match "set_propagated_clock *" $line]} {
        lappend propagated $line
        continue
    }
    if {![dict exists $owner $line] || [dict get $owner $line] < 0} {
        error "handoff sdc: no call of $mode_sdc gave the line: $line"
    }
    dict lappend groups [dict get $owner $line] $line
}

set exceptions {
    set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing
    set_clock_groups create_generated_clock set_clock_sense set_sense set_data_check set_logic_zero
    set_logic_one
}
set missing {}
set body {}
set last_block ""
foreach index [lsort -integer [dict keys $groups]] {
    lassign [lindex $calls $index] command file line
    set lines [dict get $groups $index]
    lassign [comment_above $file $line] block_key block
    set exception [expr {$command in $exceptions
        || ($command eq "set_timing_derate" && [string match {*\[get_*} [lindex $lines 0]])}]
    if {$exception && ![llength $block]} {
        lappend missing "$command at [file tail $file] line $line"
    }
    if {$block_key ne $last_block} {
        lappend body ""
        if {[llength $block]} {
            lappend body {*}$block
        }
        set last_block $block_key
    }
    foreach written $lines {
        lappend body $written
        # a clock's tree follows its definition
        if {[regexp {^create_clock -name (\S+)} $written -> name]} {
            set tree "set_propagated_clock \[get_clocks {$name}\]"
            if {$tree in $propagated} {
                lappend body $tree
                set propagated [lsearch -all -inline -exact -not $propagated $tree]
            }
        }
    }
}
if {[llength $propagated]} {
    error "handoff sdc: no clock definition for $propagated"
}
if {[llength $missing]} {
    error "handoff sdc: exceptions without a written reason above them: [join $missing {; }]"
}

set time_units [dict create 1e-12 ps 1e-09 ns]
set cap_units [dict create 1e-15 fF 1e-12 pF]
set time [dict get $time_units [format %g [sta::unit_scale time]]]
set cap [dict get $cap_units [format %g [sta::unit_scale capacitance]]]

set stream [open $handed w]
puts $stream "# written by flow/handoff/sdc.tcl from [file tail $mode_sdc] at the $corner corner, with every"
puts $stream "# reference pin and number resolved on the routed $level"
puts $stream "set_units -time $time -capacitance $cap"
puts $stream [join $body "\n"]
close $stream
utl::report "handoff sdc: [llength $final] lines from [llength $calls] calls in $handed"
