# Chains are stitched after global placement, by location. KOLDA_SCAN_CHAINS
# maps each clock port to its chain numbers, for example {clk {0 1 2 3}}.
# Each clock gets its own chains, of balanced length, in a serpentine through
# bands 5.4 um high. A chain never ends on a flop whose output only feeds one
# other flop, such as a synchronizer's first stage.

set block [ord::get_db_block]

# nets of scan_en, through the buffers that placement put on the port
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $nets
}
set scan_enable [buffered_nets [[$block findBTerm scan_en] getNet]]

proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        return NULL
    }
    return [lindex $loads 0]
}

# clock port that reaches a clock pin through clock gates and buffers
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
}

proc is_flop_data {iterm} {
    set master_name [[[$iterm getInst] getMaster] getName]
    return [expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"
                  && [regexp {^(SDFH|DFF)} $master_name]}]
}

# an element whose output, through single inverters or buffers, feeds only
# one flop's data input, or that flop's scan mux
proc feeds_one_flop {net} {
    while {1} {
        set load [single_load $net]
        if {$load eq "NULL"} {
            return 0
        }
        if {[is_flop_data $load]} {
            return 1
        }
        set inst [$load getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match AO22* $master_name] && [[$load getMTerm] getName] eq "A1"} {
            set net [[$inst findITerm Y] getNet]
            set load [single_load $net]
            return [expr {$load ne "NULL" && [is_flop_data $load]}]
        }
        if {![regexp {^(BUF|INV)} $master_name]} {
            return 0
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# The scan mux's B1 in front of a flop with an asynchronous reset. Placement
# may have put buffers between the mux and the flop's D (the first top had
# one on u_group_store.free_flag), so the data net is followed back through
# single-load buffers.
proc scan_mux_input {data_net scan_enable} {
    while {$data_net ne "NULL"} {
        set driver NULL
        foreach iterm [$data_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match AO22* $master_name] && [[$inst findITerm B2] getNet] in $scan_enable} {
            return [$inst findITerm B1]
        }
        if {![string match BUF* $master_name] || [single_load $data_net] eq "NULL"} {
            return NULL
        }
        set data_net [[$inst findITerm A] getNet]
    }
    return NULL
}

# scan elements: {x y inst scan_input output_net clock}
set elements {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_input NULL
    if {[string match SDFH* $master_name]} {
        set scan_input [$inst findITerm SI]
    } elseif {[string match DFFASRHQN* $master_name]} {
        set scan_input [scan_mux_input [[$inst findITerm D] getNet] $scan_enable]
        # The reset synchronizer's flops have no mux; any other flop has one,
        # named after it by the scan insertion.
        if {$scan_input eq "NULL" && [$block findInst "[$inst getName]_scan_mux"] ne "NULL"} {
            error "scan: the scan mux of [$inst getName] does not drive its data input"
        }
    }
    if {$scan_input eq "NULL"} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan_q]
    }
    lassign [$inst getLocation] x y
    lappend elements [list $x $y $inst $scan_input [$output getNet] $clock]
}

set band [ord::microns_to_dbu 5.4]
set die [$block getDieArea]

proc serpentine_key {element band} {
    lassign $element x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    return [list $row $along]
}

# a buffer of the scan port, placed at the flop that it serves
proc port_buffer {block name input output location} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

# scan_out is driven through a buffer of its own, so that the port's load
# stays off the last flop's functional net
proc connect_scan_out {block chain net location} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        # the RTL ties scan_out low; drop the tie cell once it drives nothing
        set loads 0
        set tie NULL
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            if {$tie ne "NULL"} {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $bterm connect $port_net
    port_buffer $block "scan_out_buffer_$chain" $net $port_net $location
}

foreach {clock chains} $::env(KOLDA_SCAN_CHAINS) {
    set members {}
    foreach element $elements {
        if {[lindex $element 5] eq $clock} {
            lappend members [list [serpentine_key $element $band] $element]
        }
    }
    set members [lmap member [lsort -index 0 -command {apply {{a b} {
        set row [expr {[lindex $a 0] - [lindex $b 0]}]
        if {$row != 0} { return $row }
        return [expr {[lindex $a 1] - [lindex $b 1]}]
    }}} $members] {lindex $member 1}]

    set count [llength $members]
    set chain_count [llength $chains]
    if {$count < $chain_count} {
        error "scan: $count flops on $clock for $chain_count chains"
    }
    set start 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $chains $index]
        set length [expr {$count / $chain_count + ($index < $count % $chain_count ? 1 : 0)}]
        set chain_elements [lrange $members $start [expr {$start + $length - 1}]]
        incr start $length

        # move a flop that feeds one other flop away from the chain's end
        set last [expr {$length - 1}]
        set swap $last
        while {$swap > 0 && [feeds_one_flop [lindex $chain_elements $swap 4]]} {
            incr swap -1
        }
        if {$swap != $last} {
            set tail [lindex $chain_elements $swap]
            set chain_elements [lreplace $chain_elements $swap $swap]
            lappend chain_elements $tail
        }

        # scan_in drives nothing before stitching, so the flow gave it no
        # input buffer
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
        }
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        set first [lindex $chain_elements 0 2]
        port_buffer $block "scan_in_buffer_$chain" [$scan_in getNet] $previous [$first getLocation]
        foreach element $chain_elements {
            set scan_input [lindex $element 3]
            if {[$scan_input getNet] ne "NULL"} {
                $scan_input disconnect
            }
            $scan_input connect $previous
            set previous [lindex $element 4]
        }
        connect_scan_out $block $chain $previous [[lindex $chain_elements end 2] getLocation]
        utl::report "scan: chain $chain on $clock, $length flops"
    }
}
