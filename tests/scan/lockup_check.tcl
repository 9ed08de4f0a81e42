# usage: KOLDA_CHECK_ODB=DATABASE openroad -no_init -exit tests/scan/lockup_check.tcl
# Fails where a scan hop joins two clock branches of the built tree without a
# lock-up latch clocked from the launching branch.
if {![file readable $::env(KOLDA_CHECK_ODB)]} {
    puts "scan_lockup_check: FAIL, $::env(KOLDA_CHECK_ODB) not found"
    exit 1
}
read_db $::env(KOLDA_CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# scan_en and its buffered copies
set enable_nets [dict create]
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    return [$net getFirstOutput]
}

# scan inputs: SI of each SDFH, and the mux pin paired with scan_en ahead of
# each reset flop (repair may swap the pins of a pair)
set partner {A1 A2 A2 A1 B1 B2 B2 B1}
set scan_inputs {}
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        lappend scan_inputs [list $inst [$inst findITerm SI]]
        dict set flops [$inst getName] 1
    } elseif {[string match DFFASRHQN* $master_name]} {
        set driver [driver_of [[$inst findITerm D] getNet]]
        while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        set found NULL
        if {$driver ne "NULL" && [string match AO22* [[[$driver getInst] getMaster] getName]]} {
            foreach {pin other} $partner {
                set net [[[$driver getInst] findITerm $pin] getNet]
                if {$net ne "NULL" && [dict exists $enable_nets [$net getName]]} {
                    set found [[$driver getInst] findITerm $other]
                }
            }
        }
        if {$found ne "NULL"} {
            lappend scan_inputs [list $inst $found]
            dict set flops [$inst getName] 1
        } elseif {[$block findInst "[$inst getName]_scan_mux"] ne "NULL"} {
            puts "FAIL [$inst getName]: scan mux not found ahead of D"
            incr failures
        }
    }
}

# The branch of a clock pin: the first clock gate, trunk tap, slice or SRAM
# feed or clock port above it, through buffers and inverters.
proc clock_branch {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            regexp {^(.*)_r\d+_\d+$} $name -> name
            return [list gate $name [$inst getName]]
        }
        if {[regexp {^clk_tap_} $name]} {
            return [list tap $name]
        }
        if {[regexp {(_clkbuf|^sram_clkbuf_\d+)$} $name]} {
            return [list feed $name]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set hops 0
set within 0
set latched 0
set starts 0
set counts [dict create clone 0 tap 0 other 0]
set shown 0
foreach entry $scan_inputs {
    lassign $entry capture scan_input
    set latch NULL
    set launch NULL
    set driver [driver_of [$scan_input getNet]]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match DLL* $master_name]} {
            set latch $inst
            set driver [driver_of [[$inst findITerm D] getNet]]
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
            set driver [driver_of [[$inst findITerm A] getNet]]
        } else {
            if {[dict exists $flops [$inst getName]]} {
                set launch $inst
            } elseif {![[$inst getMaster] isBlock]} {
                puts "FAIL [$capture getName]: scan input driven by [$inst getName] ($master_name)"
                incr failures
            }
            break
        }
    }
    if {$launch eq "NULL"} {
        incr starts
        continue
    }
    incr hops
    set launch_branch [clock_branch [$launch findITerm CLK]]
    set capture_branch [clock_branch [$capture findITerm CLK]]
    foreach branch [list $launch_branch $capture_branch] {
        if {[lindex $branch 0] eq "none"} {
            puts "FAIL [lindex $branch 1]: no branch of the tree found above it"
            incr failures
        }
    }
    if {$latch ne "NULL"} {
        incr latched
        if {[clock_branch [$latch findITerm CLK]] ne $launch_branch} {
            puts "FAIL [$latch getName]: clocked from [lindex [clock_branch [$latch findITerm CLK]] end],\
                  its launching flop [$launch getName] from [lindex $launch_branch end]"
            incr failures
        }
        continue
    }
    if {$launch_branch eq $capture_branch} {
        incr within
        continue
    }
    if {[lindex $launch_branch 0] eq "gate" && [lrange $launch_branch 0 1] eq [lrange $capture_branch 0 1]} {
        set kind clone
    } elseif {[lindex $launch_branch 0] eq "tap" && [lindex $capture_branch 0] eq "tap"} {
        set kind tap
    } else {
        set kind other
    }
    dict incr counts $kind
    incr failures
    if {[incr shown] <= 10} {
        puts "FAIL [$launch getName] ([lindex $launch_branch end]) to [$capture getName]\
              ([lindex $capture_branch end]) without a lock-up latch"
    }
}
set between [tcl::mathop::+ {*}[dict values $counts]]
puts "scan_lockup_check: [llength $scan_inputs] scan inputs, $starts chain starts, $hops hops between flops,\
      $within inside a branch, $latched through a lock-up latch"
puts "scan_lockup_check: $between between two branches without a latch\
      ([dict get $counts clone] gate and clone, [dict get $counts tap] two taps, [dict get $counts other] other)"
if {$failures > 0 || $hops == 0} {
    puts "scan_lockup_check: FAIL"
    exit 1
}
puts "scan_lockup_check: PASS"
