# Scan flop swap

# Synchronizer first stages keep their plain flops, so that no chain passes a
# signal of the other clock into a synchronizer; the reset synchronizers have
# asynchronous flops without a scan twin and are passed over by the swap anyway.
set sync_first_stages {*.first_stage*}

# Name the scan twin of a plain rising-edge flop, or nothing
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc is_sync_first_stage {name} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "scan: no net scan_en"
    }
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        if {[is_sync_first_stage [$inst getName]]} {
            lappend kept [$inst getName]
            continue
        }

        # Rebuild the flop under its own name, since the twin has more pins; both give QN = !D
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    if {[llength $kept] == 0} {
        error "scan: found no synchronizer first stage by $::sync_first_stages"
    }
    puts "scan: swapped $swapped flops, kept [llength $kept] synchronizer first stages"
    foreach name $kept {
        puts "scan:   kept $name"
    }
}
