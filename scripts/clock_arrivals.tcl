# Clock arrivals along a launch or capture path

# Run in the router as scripts/correlation_session.tcl says, with the register clock pins in
# CLOCK_PINS. Writes the rise arrival, slew and net capacitance at every pin from the clock port
# to each pin, on the route stage's estimate and on the extraction, into clock_arrivals.txt.
set script clock_arrivals
source [file join [file dirname [info script]] correlation_session.tcl]

# Walk from a clock pin back to the port through each driver's first input
proc clock_chain {pin} {
    set chain {}
    while {$pin ne ""} {
        lappend chain $pin
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            lappend chain [get_ports -quiet -of_objects $net]
            break
        }
        lappend chain $driver
        set pin [lindex [get_pins -quiet -of_objects [get_property $driver instance] -filter "direction == input"] 0]
    }
    return [lreverse $chain]
}

proc chain_values {chain} {
    set rows {}
    foreach pin $chain {
        set net [expr {[get_property $pin is_port] ? [get_nets [get_full_name $pin]] : [get_nets -of_objects $pin]}]
        lappend rows [list [get_full_name $pin] [get_full_name $net] [get_property $pin arrival_max_rise] \
            [get_property $pin slew_max_rise] [get_property $net wire_capacitance]]
    }
    return $rows
}

# Record each chain on the estimate, then on the extraction
estimate_global_routes $out_dir
foreach target $env(CLOCK_PINS) {
    set chains($target) [clock_chain [get_pins $target]]
    set estimated($target) [chain_values $chains($target)]
}
read_spef $spef

set handle [open [file join $out_dir clock_arrivals.txt] w]
puts $handle "# estimate $stage extraction $spef units ps ff"
puts $handle "target pin net estimated_ps extracted_ps estimated_slew_ps extracted_slew_ps estimated_wire_ff extracted_wire_ff"
foreach target $env(CLOCK_PINS) {
    foreach estimate $estimated($target) extraction [chain_values $chains($target)] {
        lassign $estimate pin net arrival slew wire
        lassign $extraction - - extracted_arrival extracted_slew extracted_wire
        puts $handle "$target $pin $net $arrival $extracted_arrival $slew $extracted_slew $wire $extracted_wire"
    }
}
close $handle
puts "clock_arrivals: wrote [llength $env(CLOCK_PINS)] chains to [file join $out_dir clock_arrivals.txt]"
