# Scan chain stitching

set core_chains 16

# The instance pin that drives a net, or nothing
proc net_driver {net} {
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    return $driver
}

# Follow a clock pin back through clock gates and buffers to the clock port
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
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

# Name the clock gate that a clock pin sits behind, or free for a register on the clock port's
# net. Before the tree is built a gated register's clock net is driven by its gate.
proc clock_group_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return free
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set next [$inst findITerm A]
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return free
}

# Order one chain's flops from the one nearest its scan input, each time to the nearest flop
# left, where a flop behind another clock gate counts scan_group_penalty further away. The hold
# check of a scan hop sees the skew between its two registers: under one gate that is the skew
# of the gate's own subtree, between two gates it is bounded only by the tree's skew limit.
# Each item of flops is {inst x y group}; the search runs over square bins of scan_bin.
set scan_group_penalty 10000
set scan_bin 5000
proc order_chain {flops start_x start_y} {
    global scan_group_penalty scan_bin
    set bins [dict create]
    set count 0
    foreach item $flops {
        lassign $item inst x y group
        set key [list [expr {$x / $scan_bin}] [expr {$y / $scan_bin}]]
        dict lappend bins $key $count
        set place($count) [list $x $y $group $inst]
        incr count
    }
    set order {}
    set x $start_x
    set y $start_y
    set group ""
    for {set step 0} {$step < $count} {incr step} {
        set bx [expr {$x / $scan_bin}]
        set by [expr {$y / $scan_bin}]
        set best_any -1
        set best_same -1
        set any_distance 0
        set same_distance 0
        for {set ring 0} {1} {incr ring} {
            for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
                for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                    if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $bins [list $i $j]]} {
                        continue
                    }
                    foreach index [dict get $bins [list $i $j]] {
                        lassign $place($index) px py pgroup
                        set distance [expr {abs($px - $x) + abs($py - $y)}]
                        if {$best_any < 0 || $distance < $any_distance} {
                            set best_any $index
                            set any_distance $distance
                        }
                        if {$pgroup eq $group && ($best_same < 0 || $distance < $same_distance)} {
                            set best_same $index
                            set same_distance $distance
                        }
                    }
                }
            }
            # Every flop in a farther ring lies at least ring bins away
            set reach [expr {$ring * $scan_bin}]
            if {$best_any >= 0} {
                set bound [expr {$any_distance + $scan_group_penalty}]
                if {$best_same >= 0 && $same_distance < $bound} {
                    set bound $same_distance
                }
                if {$reach >= $bound} {
                    break
                }
            }
            if {$ring > 100000 / $scan_bin + 1000} {
                error "scan: no flop left near [list $x $y]"
            }
        }
        set next $best_any
        if {$best_same >= 0 && $same_distance <= $any_distance + $scan_group_penalty} {
            set next $best_same
        }
        lassign $place($next) x y group inst
        lappend order $inst
        set key [list [expr {$x / $scan_bin}] [expr {$y / $scan_bin}]]
        set members [dict get $bins $key]
        set members [lreplace $members [lsearch -exact -integer $members $next] [lsearch -exact -integer $members $next]]
        if {[llength $members]} {
            dict set bins $key $members
        } else {
            dict unset bins $key
        }
    }
    return $order
}

# Place of a port's pin
proc port_location {block name} {
    set bterm [net_of_port $block $name]
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
        set clock [$inst findITerm CLK]
        set item [list $inst {*}[location_of $inst] [clock_group_of $clock]]
        switch [clock_port_of $clock] {
            clk { lappend core $item }
            hclk { lappend fabric $item }
            default { error "scan: [$inst getName] has no clock from a port" }
        }
    }
    if {[llength $core] < $core_chains || [llength $fabric] == 0} {
        error "scan: [llength $core] core and [llength $fabric] fabric flops"
    }

    # Cut the core flops into strips of equal count from west to east, one chain a strip, and
    # the fabric domain's flops into one chain; each chain starts at its scan input's pin
    set core [lsort -integer -index 1 $core]
    set count [llength $core]
    set strips {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        dict set strips $chain [lrange $core $first $last]
    }
    dict set strips $core_chains $fabric
    set chains {}
    dict for {chain strip} $strips {
        dict set chains $chain [order_chain $strip {*}[port_location $block "scan_in\[$chain\]"]]
    }

    set report [open $report_path w]
    puts $report [format "%-6s %-5s %7s %-9s %7s %9s %s" chain clock flops inverted groups "wire um" "first / last"]
    set hops 0
    set changes 0
    set length 0.0
    dict for {chain flops} $chains {
        # Count the hops that change clock gate and the chain's wire, pin to pin, as placed now
        set groups 1
        set wire 0
        set previous [port_location $block "scan_in\[$chain\]"]
        set previous_group ""
        foreach flop $flops {
            set here [location_of $flop]
            set group [clock_group_of [$flop findITerm CLK]]
            if {$previous_group ne "" && $group ne $previous_group} {
                incr groups
            }
            set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
            set previous $here
            set previous_group $group
        }
        set end [port_location $block "scan_out\[$chain\]"]
        set wire [expr {$wire + abs([lindex $end 0] - [lindex $previous 0]) + abs([lindex $end 1] - [lindex $previous 1])}]
        incr hops [expr {[llength $flops] - 1}]
        incr changes [expr {$groups - 1}]
        set length [expr {$length + $wire / 1000.0}]

        thread_chain $block $chain $flops
        set clock [expr {$chain < $core_chains ? "clk" : "hclk"}]
        set inverted [expr {[llength $flops] % 2 ? "yes" : "no"}]
        puts $report [format "%-6d %-5s %7d %-9s %7d %9.1f %s / %s" $chain $clock [llength $flops] $inverted \
            $groups [expr {$wire / 1000.0}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        puts "scan: chain $chain on $clock, [llength $flops] flops"
    }
    close $report
    puts [format "flow: scan chains stitched, %d of %d hops change clock gate, %.1f mm of hops as placed" \
        $changes $hops [expr {$length / 1000.0}]]
}
