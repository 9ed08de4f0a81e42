source $::env(KOLDA_ROOT)/flow/kolda_lsu/eco_util.tcl
read_liberty $::env(KOLDA_CELL_LIB)
read_liberty $::env(KOLDA_ROOT)/views/kolda_slice/kolda_slice_slow.lib
read_db $::env(KOLDA_TEST_DB)

# every pin over its limit
set_load 50 [all_outputs]
set_max_transition 1 [current_design]

set passed 0
set failed 0
proc result {ok text} {
    if {$ok} {
        puts "PASS $text"
        incr ::passed
    } else {
        puts "FAIL $text"
        incr ::failed
    }
}

with_output_to_variable report {report_check_types -max_slew -violators}
set lines [regexp -all -line {\(VIOLATED\)$} $report]
set found [dict create]
foreach violator [kolda_eco_slew_violators] {
    lassign $violator name kind object slack
    set driver [kolda_eco_violator_driver $kind $object]
    dict set found $name [list $kind [lmap pin $driver {get_full_name $pin}]]
}
result [expr {$lines > 0 && [dict size $found] == $lines}] "$lines report lines, [dict size $found] violators found by name"

foreach {name kind driver} {
    u_slice3/cmd_set[0]        pin  {g_command[1].u_drive[3]$_buf_/Y}
    g_command[1].u_load[0]/A   pin  {g_command[1].u_drive[3]$_buf_/Y}
    g_command[1].u_load[0]/Y   pin  {g_command[1].u_load[0]/Y}
    out[1]                     port {g_command[1].u_load[0]/Y}
} {
    if {![dict exists $found $name]} {
        result 0 "$name: not found"
        continue
    }
    lassign [dict get $found $name] seen_kind seen_drivers
    result [expr {$seen_kind eq $kind && $seen_drivers eq [list $driver]}] "$name: $seen_kind, driven by [join $seen_drivers]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
