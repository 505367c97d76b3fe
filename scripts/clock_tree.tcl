# Clock tree insertion and skew

# Run in the router with FLOW_CORNERS="ss tt ff" and the stage to measure in CLOCK_STAGE
source [file join [file dirname [info script]] .. flow common.tcl]
set stage $env(CLOCK_STAGE)
open_stage $stage
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Routed stages are timed on their own extraction at every corner, earlier ones on estimates
set spef [file join $flow_dir $stage $design.spef]
if {[file exists $spef]} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set parasitics "extracted $spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Collect the sinks of each clock: every register clock pin and every macro clock pin
set block [ord::get_db_block]
set sinks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins {rclk wclk}
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set pins {CLK}
    } else {
        continue
    }
    foreach name $pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "clock: [$inst getName]/$name is not connected"
        }
        dict lappend sinks [$inst getName] $name
    }
}

# Take each sink's arrival midway between early and late at its rising edge, as the port budgets do
set arrivals [dict create]
foreach corner $corners {
    dict for {name pins} $sinks {
        foreach pin_name $pins {
            set label "[string map {\\ {}} $name]/$pin_name"
            with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $label]}
            set found 0
            foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
                dict lappend arrivals [list $clock $corner] [list [expr {($early + $late) / 2.0}] $late $label]
                set found 1
            }
            if {!$found} {
                error "clock: $label has no rising clock edge at $corner"
            }
        }
    }
    puts "clock: measured [dict size $sinks] instances at $corner"
}

# Walk the clock network from each clock source through buffers, inverters and clock gates
set clock_nets [clock_net_names]
set frontier {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL"} {
            lappend frontier [[$port getNet] getName]
        } else {
            lappend frontier [get_full_name [get_nets -of_objects $source]]
        }
    }
}
while {[llength $frontier] > 0} {
    set net [$block findNet [lindex $frontier 0]]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $clock_nets [[$output getNet] getName]]} {
                lappend frontier [[$output getNet] getName]
            }
        }
    }
}

# List the network's buffers and inverters whose output reaches no pin
set unloaded {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
        continue
    }
    set input ""
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set input [$net getName]
        } elseif {[$iterm isOutputSignal]} {
            incr loads [llength [$net getBTerms]]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
        }
    }
    if {$input ne "" && [dict exists $clock_nets $input] && $loads == 0} {
        lappend unloaded [list [$inst getName] $master $input]
    }
}
puts "clock: [dict size $clock_nets] clock nets, [llength $unloaded] buffers and inverters on them drive no pin"

set report [open [file join $flow_dir $stage clock_tree.rpt] w]
puts $report "parasitics $parasitics"
puts $report [format "%-6s %-6s %7s %9s %9s %9s %9s %9s  %s" clock corner sinks min_ps mean_ps max_ps late_ps skew_ps "earliest / latest"]
foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock corner
    set items [lsort -real -index 0 [dict get $arrivals $key]]
    set times [lmap item $items {lindex $item 0}]
    set late [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [lindex $items 0] first_time - first_pin
    lassign [lindex $items end] last_time - last_pin
    puts $report [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f  %s / %s" $clock $corner [llength $items] \
        $first_time $mean $last_time $late [expr {$last_time - $first_time}] $first_pin $last_pin]
}
puts $report "unloaded clock buffers [llength $unloaded]"
foreach item $unloaded {
    lassign $item name master input
    puts $report [format "  %s %s input %s" $name $master $input]
}
close $report
