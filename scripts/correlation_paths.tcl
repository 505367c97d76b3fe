# Worst paths on estimated and extracted parasitics

# Run in the router as scripts/correlation_session.tcl says. The worst extracted paths are timed
# again through exactly the same pins and edges on the estimate.
set script correlation_paths
source [file join [file dirname [info script]] correlation_session.tcl]

# Write the global route segments of every net
write_global_route_segments [file join $out_dir route_segments.txt]

# Net of a path pin; a port's pin has no net of its own, so take the net of the same name
proc pin_net {pin} {
    if {[get_property $pin is_port]} {
        set net [get_nets -quiet [get_full_name $pin]]
    } else {
        set net [get_property $pin net]
    }
    if {$net eq "" || [catch {get_full_name $net}]} {
        error "correlation_paths: no net at [get_full_name $pin]"
    }
    return $net
}

proc pin_or_port {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return $pin
}

# Read the input slew slope (ps/ps) and effective load of a cell arc from the delay calculation
proc arc_slope {from_pin from_edge to_pin to_edge} {
    with_output_to_variable text [list report_dcalc -from $from_pin -to $to_pin -max -digits 6]
    set from_port [lindex [split [get_full_name $from_pin] /] end]
    set to_port [lindex [split [get_full_name $to_pin] /] end]
    set header "$from_port $from_edge -> $to_port $to_edge"
    set start [string first $header $text]
    if {$start < 0} {
        return {- -}
    }
    set text [string range $text $start end]
    set number {[-+0-9.eE]+}
    if {![regexp "Ceff=($number)" $text -> ceff]} {
        set ceff -
    }
    # A two by two corner of the delay table, rows by input slew and columns by load
    if {![regexp "\n-+ input_net_transition = $number\n\\|\\s+total_output_net_capacitance = ($number)\n\\|\\s+($number)\\s+($number)\nv\\s+-+\n($number)\\s+\\|\\s+($number)\\s+($number)\n($number)\\s+\\|\\s+($number)\\s+($number)\n" \
            $text -> load load_1 load_2 slew_1 value_11 value_12 slew_2 value_21 value_22]} {
        return [list $ceff -]
    }
    if {$slew_2 == $slew_1 || $load_2 == $load_1} {
        return [list $ceff -]
    }
    set share [expr {($load - $load_1) / ($load_2 - $load_1)}]
    set low [expr {$value_11 + $share * ($value_12 - $value_11)}]
    set high [expr {$value_21 + $share * ($value_22 - $value_21)}]
    return [list $ceff [format %.5f [expr {($high - $low) / ($slew_2 - $slew_1)}]]]
}

# Collect one timed path: its end figures and a list of its points from the launch clock pin on
proc path_record {end} {
    set ps 1e12
    set start_pin [$end startpoint]
    set pins [[$end path] pins]
    set index [lsearch -exact $pins $start_pin]
    set clock_pin ""
    if {$index >= 0 && $index + 1 < [llength $pins]} {
        set clock_pin [lindex $pins [expr {$index + 1}]]
    }
    set data [$end points]
    set points {}
    if {$clock_pin ne "" && [get_property $clock_pin is_register_clock]} {
        # The launching clock edge is the fifth field of the start point's tag
        set edge [lindex [[lindex $data 0] tag] 4]
        set arrival [get_property $clock_pin [expr {$edge eq "^" ? "arrival_max_rise" : "arrival_max_fall"}]]
        lappend points [list clock $clock_pin $edge [expr {$arrival * 1e-12}]]
    }
    foreach point $data {
        lappend points [list data [$point pin] [$point edge] [$point arrival]]
    }
    set rows {}
    set previous ""
    foreach point $points {
        lassign $point section pin edge arrival
        set net [pin_net $pin]
        set slew [get_property $pin [expr {$edge eq "^" ? "slew_max_rise" : "slew_max_fall"}]]
        set instance -
        if {![get_property $pin is_port]} {
            set instance [get_full_name [get_property $pin instance]]
        }
        set ceff -
        set slope -
        if {$previous ne "" && $instance ne "-" && $instance eq [lindex $previous 3]} {
            lassign [arc_slope [lindex $previous 0] [lindex $previous 1] $pin $edge] ceff slope
        }
        lappend rows [list $section [get_full_name $pin] $instance $edge [get_full_name $net] \
            [format %.4f [expr {$arrival * $ps}]] [format %.4f $slew] \
            [format %.5f [get_property $net capacitance]] [format %.5f [get_property $net wire_capacitance]] $ceff $slope]
        set previous [list $pin $edge $section $instance]
    }
    set ends [list [get_full_name [$end pin]] [get_full_name $start_pin] \
        [format %.4f [expr {[$end slack] * $ps}]] [format %.4f [expr {[$end data_required_time] * $ps}]] \
        [format %.4f [expr {[$end target_clk_delay] * $ps}]] [format %.4f [expr {[$end check_crpr] * $ps}]] \
        [format %.4f [expr {[$end margin] * $ps}]]]
    return [list $ends $rows]
}

# Time the estimate as the route stage makes it
estimate_global_routes $out_dir
set estimated_wns [sta::worst_slack -max]
puts "correlation_paths: estimated setup WNS [format %.1f $estimated_wns] ps"

# Take the worst extracted path of each of the worst endpoints
read_spef $spef
puts "correlation_paths: extracted setup WNS [format %.1f [sta::worst_slack -max]] ps"
set found [sta::find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set found [lsort -real -index 0 [lmap end $found {list [$end slack] $end}]]
set extracted {}
set names {}
foreach item $found {
    set end [lindex $item 1]
    set name [get_full_name [$end pin]]
    if {[dict exists $extracted $name] || [llength $names] >= $path_count} {
        continue
    }
    lappend names $name
    dict set extracted $name [path_record $end]
}
puts "correlation_paths: recorded [llength $names] extracted paths"

# Time the estimate again, and see that it is the same estimate as before the extraction
estimate_global_routes $out_dir
if {abs([sta::worst_slack -max] - $estimated_wns) > 0.01} {
    error "correlation_paths: the second estimate gives WNS [sta::worst_slack -max] ps, the first $estimated_wns ps"
}

# Time every recorded path through its own pins and edges
set estimated {}
foreach name $names {
    set rows [lindex [dict get $extracted $name] 1]
    set arguments {}
    foreach row $rows {
        set option [expr {[lindex $row 3] eq "^" ? "rise" : "fall"}]
        set pin [pin_or_port [lindex $row 1]]
        if {$arguments eq ""} {
            lappend arguments -${option}_from $pin
        } elseif {$row eq [lindex $rows end]} {
            lappend arguments -${option}_to $pin
        } else {
            lappend arguments -${option}_through $pin
        }
    }
    set ends [sta::find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
        error "correlation_paths: the estimate has [llength $ends] paths through the pins of the path to $name"
    }
    set record [path_record [lindex $ends 0]]
    set pins [lmap row [lindex $record 1] {lrange $row 0 3}]
    if {$pins ne [lmap row $rows {lrange $row 0 3}]} {
        error "correlation_paths: the estimated path to $name does not keep the extracted pins and edges"
    }
    dict set estimated $name [list $record [get_property [pin_or_port $name] slack_max]]
}

# Write one line a path and one line a path point
set handle [open [file join $out_dir path_ends.txt] w]
puts $handle "# estimate $stage extraction $spef units ps dbu [$block getDbUnitsPerMicron] setup at ss"
puts $handle "endpoint startpoint estimated_endpoint_ps estimated_ps extracted_ps estimated_required_ps extracted_required_ps\
 estimated_capture_ps extracted_capture_ps estimated_crpr_ps extracted_crpr_ps estimated_setup_ps extracted_setup_ps"
foreach name $names {
    lassign [lindex [dict get $extracted $name] 0] - start slack required capture crpr setup
    lassign [dict get $estimated $name] record endpoint_slack
    lassign [lindex $record 0] - - estimate_slack estimate_required estimate_capture estimate_crpr estimate_setup
    puts $handle "$name $start [format %.4f $endpoint_slack] $estimate_slack $slack $estimate_required $required\
 $estimate_capture $capture $estimate_crpr $crpr $estimate_setup $setup"
}
close $handle

set handle [open [file join $out_dir path_points.txt] w]
puts $handle "# estimate $stage extraction $spef units ps ff"
puts $handle "endpoint section pin instance edge net estimated_ps extracted_ps estimated_slew_ps extracted_slew_ps\
 estimated_load_ff extracted_load_ff estimated_wire_ff extracted_wire_ff estimated_ceff_ff extracted_ceff_ff\
 estimated_slope extracted_slope"
foreach name $names {
    set extracted_rows [lindex [dict get $extracted $name] 1]
    set estimated_rows [lindex [dict get $estimated $name] 0 1]
    foreach estimate $estimated_rows extraction $extracted_rows {
        lassign $extraction section pin instance edge net arrival slew load wire ceff slope
        lassign $estimate - - - - - estimate_arrival estimate_slew estimate_load estimate_wire estimate_ceff estimate_slope
        puts $handle "$name $section $pin $instance $edge $net $estimate_arrival $arrival $estimate_slew $slew\
 $estimate_load $load $estimate_wire $wire $estimate_ceff $ceff $estimate_slope $slope"
    }
}
close $handle
puts "correlation_paths: wrote path_ends.txt, path_points.txt and route_segments.txt ([llength $names] paths) to $out_dir"
