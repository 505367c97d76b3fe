# Fan-out limit of data nets

# Every stage that repairs keeps data nets to 24 loads, 25 pins with the driver. The detailed router
# draws a wider net as a chain through its loads, which the global route's estimate cannot foresee:
# net4598 of release 1.4 had 18 pins at placement and 35 after the clock tree stage's setup repair,
# and its chain made a route-stage correlation miss.
set fanout_limit 24

# Set the limit for the repairs of this session
proc hold_fanout_limit {} {
    global fanout_limit
    set_max_fanout $fanout_limit [current_design]
}

# List the data nets over the limit, each with its pin count, driver and the reason where one is known.
# Clock nets and supplies are left out, because the tree builder and the grid own them.
proc nets_over_fanout {} {
    global fanout_limit
    set block [ord::get_db_block]
    set clock_nets [clock_net_names]
    set over {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $clock_nets [$net getName]]} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins <= $fanout_limit + 1} {
            continue
        }
        set driver port
        set master ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set master [[[$iterm getInst] getMaster] getName]
            }
        }
        if {$driver eq "port"} {
            foreach bterm [$net getBTerms] {
                set driver [$bterm getName]
            }
        }
        lappend over [list [$net getName] $pins $driver $master [fanout_reason $net $driver]]
    }
    return [lsort -integer -decreasing -index 1 $over]
}

# Give the reason why a net may stay over the limit, or none
proc fanout_reason {net driver} {
    if {[$net isDoNotTouch]} {
        return "dont_touch net"
    }
    if {[llength [$net getBTerms]] == 0 && [catch {get_pins $driver} pin] == 0} {
        with_output_to_variable text {report_constant $pin}
        if {[regexp -line {=\s*([01])\s*$} $text -> value]} {
            return "held at $value by case analysis, so timing repair leaves it whole"
        }
    }
    return ""
}

# Write the nets over the limit into a stage's report and return their count
proc write_fanout_report {path} {
    global fanout_limit
    set over [nets_over_fanout]
    set handle [open $path w]
    puts $handle "limit $fanout_limit loads, [expr {$fanout_limit + 1}] pins"
    puts $handle "data nets over [expr {$fanout_limit + 1}] pins [llength $over]"
    foreach entry $over {
        lassign $entry name pins driver master reason
        puts $handle [format "  %s %d %s %s %s" $name $pins $driver $master [expr {$reason eq "" ? "-" : "\"$reason\""}]]
    }
    close $handle
    return [llength $over]
}

# Buffer the data nets that the session's repairs left over the limit
proc repair_fanout {after} {
    set before [llength [nets_over_fanout]]
    if {$before == 0} {
        puts "flow: fanout, no data net over the limit after $after"
        return
    }
    repair_design
    puts "flow: fanout, $before data nets over the limit after $after, [llength [nets_over_fanout]] after repair_design"
}
