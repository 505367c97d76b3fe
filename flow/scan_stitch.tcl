# Scan chain stitching

set core_chains 16

# Follow a clock pin back through clock gates and buffers to the clock port
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return ""
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

proc net_of_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return $bterm
}

# Give a flop's output a net, making one where synthesis left the pin open
proc output_net {block flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Thread one chain from its scan input port through the flops to its scan output port
proc thread_chain {block chain flops} {
    set scan_in [net_of_port $block "scan_in\[$chain\]"]
    set scan_out [net_of_port $block "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $block $flop]
    }

    # The RTL ties the scan output low; hand the port to the last flop and drop the tie
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dangling $tied
}

# Remove the buffers and tie cells that drove a net which now has no load
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        set input "NULL"
        if {$driver ne ""} {
            set master [$driver getMaster]
            if {![$master isCoreAutoPlaceable] || [$master isSequential]} {
                return
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

proc stitch_scan_chains {report_path} {
    global core_chains
    set block [ord::get_db_block]

    # Sort the scan flops by clock domain
    set core {}
    set fabric {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        switch [clock_port_of [$inst findITerm CLK]] {
            clk { lappend core [list $inst {*}[location_of $inst]] }
            hclk { lappend fabric [list $inst {*}[location_of $inst]] }
            default { error "scan: [$inst getName] has no clock from a port" }
        }
    }
    if {[llength $core] < $core_chains || [llength $fabric] == 0} {
        error "scan: [llength $core] core and [llength $fabric] fabric flops"
    }

    # Cut the core flops into strips of equal count from west to east; each chain runs
    # down the west half of its strip and back up the east half to the north edge
    set core [lsort -integer -index 1 $core]
    set count [llength $core]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        set strip [lrange $core $first $last]
        set middle [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
        set up [lsort -integer -index 2 [lrange $strip $middle end]]
        dict set chains $chain [lmap item [concat $down $up] {lindex $item 0}]
    }

    # The fabric domain forms one chain from west to east
    dict set chains $core_chains [lmap item [lsort -integer -index 1 $fabric] {lindex $item 0}]

    set report [open $report_path w]
    puts $report [format "%-6s %-5s %7s %-9s %s" chain clock flops inverted "first / last"]
    dict for {chain flops} $chains {
        thread_chain $block $chain $flops
        set clock [expr {$chain < $core_chains ? "clk" : "hclk"}]
        set inverted [expr {[llength $flops] % 2 ? "yes" : "no"}]
        puts $report [format "%-6d %-5s %7d %-9s %s / %s" $chain $clock [llength $flops] $inverted \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        puts "scan: chain $chain on $clock, [llength $flops] flops"
    }
    close $report
}
