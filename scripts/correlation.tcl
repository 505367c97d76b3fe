# Estimated against extracted parasitics

# Run in the router as scripts/correlation_session.tcl says. Writes each net's estimated and
# extracted capacitance and each endpoint's slack on both, for scripts/correlation.py.
set script correlation
source [file join [file dirname [info script]] correlation_session.tcl]

# Collect every signal and clock net
set nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [sta::db_net_to_sta $net]
    }
}

# Write a value of every net and every endpoint for one kind of parasitics
proc record {kind} {
    global nets estimated_cap
    foreach net $nets {
        dict set estimated_cap($kind) [get_full_name $net] [get_property $net wire_capacitance]
    }
    set slacks {}
    foreach pin [sta::endpoints] {
        lappend slacks [list [get_full_name $pin] [get_property $pin slack_max]]
    }
    puts "correlation: $kind, [llength $nets] nets, [llength $slacks] endpoints, setup WNS [format %.1f [sta::worst_slack -max]] ps"
    return $slacks
}

# Time the global route estimate as the route stage makes it
estimate_global_routes $out_dir [file join $out_dir estimate.spef]
set slacks(estimated) [record estimated]

# Keep the global routes for the terms of the error
write_global_route_segments [file join $out_dir routes.txt]

# Time the extraction
read_spef $spef
set slacks(extracted) [record extracted]

set handle [open [file join $out_dir caps.txt] w]
puts $handle "# estimate $stage extraction $spef rc $rc_table units fF"
puts $handle "net estimated_ff timed_extracted_ff"
foreach net $nets {
    set name [get_full_name $net]
    puts $handle "$name [format %.6g [dict get $estimated_cap(estimated) $name]] [format %.6g [dict get $estimated_cap(extracted) $name]]"
}
close $handle

set handle [open [file join $out_dir endpoints.txt] w]
puts $handle "# estimate $stage extraction $spef rc $rc_table units ps setup at ss"
puts $handle "endpoint estimated_ps extracted_ps"
foreach estimate $slacks(estimated) extraction $slacks(extracted) {
    if {[lindex $estimate 0] ne [lindex $extraction 0]} {
        error "correlation: endpoint lists differ at [lindex $estimate 0]"
    }
    puts $handle "[lindex $estimate 0] [lindex $estimate 1] [lindex $extraction 1]"
}
close $handle

# Write the nets of the worst extracted paths, one endpoint a line
set handle [open [file join $out_dir paths.txt] w]
puts $handle "# worst $path_count setup paths a group on the extraction: endpoint, slack in ps, data path nets"
set ends [sta::find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
    set pin [$end pin]
    set path_nets {}
    foreach path_pin [[$end path] pins] {
        # A port's pin has no net of its own: take the net of the same name
        if {[get_property $path_pin is_port]} {
            set net [get_nets -quiet [get_full_name $path_pin]]
        } else {
            set net [get_property $path_pin net]
        }
        if {$net eq "" || [catch {get_full_name $net} name]} {
            error "correlation: no net at [get_full_name $path_pin]"
        }
        if {$name ni $path_nets} {
            lappend path_nets $name
        }
    }
    puts $handle "[get_full_name $pin] [get_property $pin slack_max] [join $path_nets " "]"
}
close $handle
puts "correlation: wrote caps.txt, endpoints.txt and paths.txt ([llength $ends] paths) to $out_dir"
