# Core reset tree. The reset synchronizer's output (through its test-mode
# bypass) reaches some 1,270 asynchronous reset and set pins over the whole
# spine. Left to repair, it became chains of buffers whose far pins missed the
# slew limit. Here it gets a buffer at the spine's centre and one in the
# middle of each region, each taking that region's pins; repair then
# buffers only within a region.
source $::env(KOLDA_FLOW)/common/floorplan_util.tcl
source $::env(KOLDA_FLOW)/kolda_lsu/spine_regions.tcl
set block [ord::get_db_block]
set reset_cell BUFx12_ASAP7_75t_L

# The net with the most asynchronous reset and set pins, traced back through
# the buffers that timing-driven placement put on it. Those buffers go.
proc reset_root {net buffers_name} {
    upvar $buffers_name buffers
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        dict set buffers [[$driver getInst] getName] 1
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set counts {}
set buffers {}
foreach inst [$block getInsts] {
    if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {RESETN SETN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            set root [reset_root $net buffers]
            dict lappend counts [$root getName] "[$inst getName]/$pin"
        }
    }
}
set reset_net ""
dict for {name pins} $counts {
    if {$reset_net eq "" || [llength $pins] > [llength [dict get $counts $reset_net]]} {
        set reset_net $name
    }
}
set driver [[$block findNet $reset_net] getFirstOutput]
if {$driver eq "NULL"} {
    error "reset_tree: $reset_net has no driving cell"
}

# only the buffers below the chosen root
set removed {}
dict for {name _} $buffers {
    set unused {}
    if {[[reset_root [[[$block findInst $name] findITerm Y] getNet] unused] getName] eq $reset_net} {
        lappend removed $name
    }
}
if {[llength $removed] > 0} {
    remove_buffers {*}$removed
}

set region_pins {}
foreach pin [dict get $counts $reset_net] {
    lassign [[$block findInst [file dirname $pin]] getLocation] x y
    dict lappend region_pins [join [region_of $x $y] _] $pin
}

lassign $::trunk_grid spine_left spine_bottom
lassign $::spine_outline spine_right spine_top
set centre [list [dbu_um [expr {($spine_left + $spine_right) / 2}]] [dbu_um [expr {($spine_bottom + $spine_top) / 2}]]]
set trunk [sta::sta_to_db_inst [insert_buffer -buffer_cell $reset_cell -net $reset_net \
    -load_pins [dict get $counts $reset_net] -location $centre -buffer_name core_reset_trunk -net_name core_reset_trunk]]
set trunk_net [[[$trunk findITerm Y] getNet] getName]
dict for {key pins} $region_pins {
    lassign [region_centre $key] x y
    insert_buffer -buffer_cell $reset_cell -net $trunk_net -load_pins $pins \
        -location [list [dbu_um $x] [dbu_um $y]] -buffer_name core_reset_$key -net_name core_reset_$key
}
utl::report "reset_tree: $reset_net from [[$driver getInst] getName], [llength $removed] buffers removed, [llength [dict get $counts $reset_net]] pins in [dict size $region_pins] regions"
