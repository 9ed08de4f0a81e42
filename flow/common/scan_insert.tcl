# Every flop becomes a scan flop before placement. DFFHQN is replaced by SDFH
# of the same drive, which keeps the inverting output. Flops with an
# asynchronous reset keep their cell and get an AO22 scan mux at D, because no
# scan flop of the kit has a reset. Flops whose reset comes straight from a
# port are the reset synchronizer and stay out of scan.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set mux_master [$db findMaster AO22x1_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]

proc driven_by_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

set swapped 0
set muxed 0
set kept 0
set scan_enable_low NULL
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    # plain flops
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        $twin rename $name
        incr swapped
        continue
    }

    # flops with an asynchronous reset
    if {[string match DFFASRHQN* $master_name]} {
        set reset_net [[$inst findITerm RESETN] getNet]
        set set_net [[$inst findITerm SETN] getNet]
        if {($reset_net ne "NULL" && [driven_by_port $reset_net])
                || ($set_net ne "NULL" && [driven_by_port $set_net])} {
            incr kept
            continue
        }
        if {$scan_enable_low eq "NULL"} {
            set scan_enable_low [odb::dbNet_create $block scan_enable_low]
            set inverter [odb::dbInst_create $block $inverter_master scan_enable_inverter]
            [$inverter findITerm A] connect $scan_enable
            [$inverter findITerm Y] connect $scan_enable_low
        }
        set name [$inst getName]
        set data [$inst findITerm D]
        set mux [odb::dbInst_create $block $mux_master ${name}_scan_mux]
        set mux_out [odb::dbNet_create $block ${name}_scan_d]
        [$mux findITerm A1] connect [$data getNet]
        [$mux findITerm A2] connect $scan_enable_low
        [$mux findITerm B2] connect $scan_enable
        $data disconnect
        $data connect $mux_out
        [$mux findITerm Y] connect $mux_out
        incr muxed
        continue
    }

    if {[string match {DFF*} $master_name] || [string match {DHL*} $master_name] || [string match {DLL*} $master_name]} {
        error "scan: no scan twin for [$inst getName] ($master_name)"
    }
}
utl::report "scan: $swapped flops swapped to SDFH, $muxed given a scan mux, $kept reset synchronizer flops left out"
