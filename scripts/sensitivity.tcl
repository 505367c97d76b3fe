# Driver sensitivity on estimated and extracted parasitics

# Run in the router as scripts/correlation_session.tcl says. Writes, for every data net, its
# driver, the arc from the driver's most critical input, the slews and the loads on the estimate
# and on the extraction, and whether the net lies on a path to one of the worst endpoints.
set script sensitivity
source [file join [file dirname [info script]] correlation_session.tcl]
source [file join $flow_scripts load_delay.tcl]

set estimate_count 3000
if {[info exists env(SENSITIVITY_ENDPOINTS)]} {
    set estimate_count $env(SENSITIVITY_ENDPOINTS)
}

# Collect the data nets with one cell output as driver
set clock_nets [clock_net_names]
set drivers {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    if {[dict exists $clock_nets [$net getName]]} {
        continue
    }
    set sta_net [sta::db_net_to_sta $net]
    set outputs [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if {[llength $outputs] != 1} {
        continue
    }
    lappend drivers [list $sta_net [lindex $outputs 0]]
}
puts "sensitivity: [llength $drivers] data nets with one driver"

# Record the timing of every driver for one kind of parasitics
proc record {kind} {
    global drivers
    set rows [dict create]
    foreach entry $drivers {
        lassign $entry net pin
        set input [critical_input $pin]
        set input_name -
        set input_slew -
        if {$input ne ""} {
            set input_name [lindex [split [get_full_name $input] /] end]
            set input_slew [format %.3f [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall])}]]
        }
        set slack [get_property $pin slack_max]
        set slack [expr {$slack eq "INF" || abs($slack) > 1e6 ? "-" : [format %.3f $slack]}]
        dict set rows [get_full_name $net] [list [get_full_name $pin] [get_property [get_property $pin instance] ref_name] \
            $input_name $input_slew [format %.3f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]] \
            [format %.5f [get_property $net capacitance]] [format %.5f [get_property $net wire_capacitance]] $slack \
            [format %.4f [delay_per_ff $pin]]]
    }
    puts "sensitivity: $kind, [dict size $rows] drivers, setup WNS [format %.1f [sta::worst_slack -max]] ps"
    return $rows
}

# Collect the nets on the worst extracted path to each of the worst endpoints
proc worst_path_nets {count} {
    set paths [dict create]
    set ends [sta::find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set name [get_full_name [$end pin]]
        if {[dict exists $paths $name]} {
            continue
        }
        set nets {}
        foreach pin [[$end path] pins] {
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set net [get_property $pin net]
            if {$net ne ""} {
                lappend nets [get_full_name $net]
            }
        }
        dict set paths $name [list [format %.3f [expr {[$end slack] * 1e12}]] $nets]
    }
    return $paths
}

# Write the nets on the path to each of the worst endpoints
proc write_paths {path paths kind} {
    set handle [open $path w]
    puts $handle "# $kind units ps setup at ss"
    puts $handle "endpoint slack_ps nets"
    dict for {name entry} $paths {
        lassign $entry slack nets
        puts $handle "$name $slack [join $nets ,]"
    }
    close $handle
}

# Time the global route estimate as the route stage makes it, and keep the paths to the
# endpoints that the estimate puts within reach of the worst
estimate_global_routes $out_dir
set estimated [record estimated]
set estimate_paths [worst_path_nets $estimate_count]
write_paths [file join $out_dir sensitivity_estimate_paths.txt] $estimate_paths "estimate $stage"
puts "sensitivity: paths to [dict size $estimate_paths] endpoints on the estimate"

# Time the extraction, where one is given
if {$spef eq ""} {
    set extracted {}
    set paths {}
    puts "sensitivity: no extraction, the estimate alone"
} else {
    read_spef $spef
    set extracted [record extracted]
    set paths [worst_path_nets $path_count]
    write_paths [file join $out_dir sensitivity_paths.txt] $paths "extraction $spef"
}
set worst [dict create]
dict for {name entry} $paths {
    foreach net [lindex $entry 1] {
        dict set worst $net 1
    }
}

set handle [open [file join $out_dir sensitivity.txt] w]
puts $handle "# estimate $stage extraction [expr {$spef eq "" ? "none" : $spef}] units ps fF setup at ss worst $path_count"
puts $handle "net driver cell input estimated_input_slew_ps extracted_input_slew_ps estimated_slew_ps extracted_slew_ps\
 estimated_load_ff extracted_load_ff estimated_wire_ff extracted_wire_ff estimated_slack_ps extracted_slack_ps\
 estimated_delay_per_ff extracted_delay_per_ff worst"
dict for {name row} $estimated {
    lassign $row driver cell input estimate_input_slew estimate_slew estimate_load estimate_wire estimate_slack estimate_slope
    if {[dict exists $extracted $name]} {
        lassign [dict get $extracted $name] driver cell input input_slew slew load wire slack slope
    } else {
        lassign {- - - - - -} input_slew slew load wire slack slope
    }
    puts $handle "$name $driver $cell $input $estimate_input_slew $input_slew $estimate_slew $slew\
 $estimate_load $load $estimate_wire $wire $estimate_slack $slack $estimate_slope $slope [dict exists $worst $name]"
}
close $handle
puts "sensitivity: wrote [dict size $estimated] drivers to [file join $out_dir sensitivity.txt]"
