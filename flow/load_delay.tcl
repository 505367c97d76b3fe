# Load delay of near-critical drivers

# A stage's delay moves with its wire by the driver's delay per fF, and the estimate prices
# nine wires in ten within about 21% of their extraction (5th to 95th percentile), a scatter
# that no global-route fact predicts. Drivers on paths near the worst slack therefore keep
# their load delay (delay per fF times wire capacitance) under a bound that holds that scatter
# inside the slack limit of 10 ps. doc/flow.rst (Load delay bound) derives the bound. The
# window reaches every driver that can end among the 200 worst endpoints: on r14-a1 the
# estimate put them up to 103 ps above its worst slack.
set load_delay_bound 17.0
set load_delay_window 150.0

# Sizing aims lower where a stronger drive alone reaches it. On r14-a2 one net at 17 ps of load
# delay carried 12.4 ps of error, 0.73 of its load delay, so 12 ps keeps such a net under 10 ps.
set load_delay_aim 12.0

# Slack that a buffer may cost a path, in ps, unless the path keeps this much above the worst.
# A path with that room stays well clear of the worst slack after the buffer's cost.
set load_delay_cost 2.0
set load_delay_room 50.0

# Split an ASAP7 cell name into function, drive and flavour
proc cell_name_parts {name} {
    if {![regexp {^(.+?)x(p?)(\d+)(?:p(\d+))?f?_ASAP7_75t_(R|L|SL)$} $name -> base point whole fraction flavour]} {
        return {}
    }
    if {$point eq "p"} {
        set drive "0.$whole"
    } elseif {$fraction ne ""} {
        set drive "$whole.$fraction"
    } else {
        set drive $whole
    }
    list $base $drive $flavour
}

# List the usable drives of each function and flavour, weakest first
proc cell_families {} {
    global dont_use
    set barred [dict create]
    foreach cell $dont_use {
        dict set barred $cell 1
    }
    set members [dict create]
    foreach lib_cell [get_lib_cells *] {
        set name [get_name $lib_cell]
        set parts [cell_name_parts $name]
        if {$parts eq "" || [dict exists $barred $name]} {
            continue
        }
        lassign $parts base drive flavour
        dict set members "$base $flavour" $name [list $drive [get_property $lib_cell area]]
    }
    set families [dict create]
    dict for {family cells} $members {
        set order [lsort -real -index 1 [lsort -real -index 2 [lmap {name size} $cells {list $name {*}$size}]]]
        dict set families $family [lmap entry $order {lindex $entry 0}]
    }
    return $families
}

# Find the input of a cell with the least setup slack, or a register's clock
proc critical_input {pin} {
    set inputs [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input"]
    foreach input $inputs {
        if {[get_property $input is_register_clock]} {
            return $input
        }
    }
    set best ""
    set least 1e30
    foreach input $inputs {
        set slack [get_property $input slack_max]
        if {[string is double -strict $slack] && $slack < $least} {
            set least $slack
            set best $input
        }
    }
    return $best
}

# Read a driver's delay per fF on its critical arc at the slow corner, from the delay table
# corner around its input slew and load, the larger of the two edges
proc delay_per_ff {pin} {
    set input [critical_input $pin]
    if {$input eq ""} {
        return 0.0
    }
    with_output_to_variable text {report_dcalc -from $input -to $pin -corner ss -max -digits 6}
    set number {[-+0-9.eE]+}
    set table "input_net_transition = ($number)\n\\|\\s+total_output_net_capacitance = $number\n\\|\\s+($number)\\s+($number)\nv\\s+-+\n($number)\\s+\\|\\s+($number)\\s+($number)\n($number)\\s+\\|\\s+($number)\\s+($number)\nTable value = $number\nPVT scale factor = $number\nDelay"
    set slope 0.0
    set found 0
    foreach {- slew load_1 load_2 slew_1 value_11 value_12 slew_2 value_21 value_22} [regexp -all -inline $table $text] {
        set share [expr {($slew - $slew_1) / ($slew_2 - $slew_1)}]
        set low [expr {($value_12 - $value_11) / ($load_2 - $load_1)}]
        set high [expr {($value_22 - $value_21) / ($load_2 - $load_1)}]
        set slope [expr {max($slope, $low + $share * ($high - $low))}]
        incr found
    }
    if {!$found} {
        error "flow: cannot read the delay table of [get_full_name $input] to [get_full_name $pin]"
    }
    return $slope
}

# Load delay of a driver: its delay per fF times its net's wire capacitance, in ps
proc load_delay {pin} {
    set net [get_nets -of_objects $pin]
    expr {[delay_per_ff $pin] * [get_property $net wire_capacitance]}
}

# List the drivers of data nets that are open to sizing, with their nets' wire capacitance
proc sizable_drivers {} {
    set block [ord::get_db_block]
    set clock_nets [clock_net_names]
    set drivers {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $clock_nets [$net getName]]} {
            continue
        }
        set outputs [get_pins -quiet -of_objects [sta::db_net_to_sta $net] -filter "direction == output"]
        if {[llength $outputs] != 1} {
            continue
        }
        set inst [$block findInst [get_full_name [get_property $outputs instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
            continue
        }
        lappend drivers $outputs
    }
    return $drivers
}

# Size up the drivers within the window of the worst slack whose load delay passes the aim.
# Each takes the weakest drive of its function and flavour that meets the aim, or else the
# weakest that meets the bound. Where no drive of its own meets the bound, a buffer of the
# weakest drive that meets it takes over the wire. Nets under this wire capacitance cannot
# pass the aim with any usable cell.
proc repair_load_delay {report prefix} {
    global load_delay_bound load_delay_aim load_delay_window load_delay_cost load_delay_room
    set least_wire [expr {$load_delay_aim / 40.0}]
    set families [cell_families]
    set buffers [dict get $families "BUF R"]
    set buffered 0
    set worst [sta::worst_slack -max]
    set limit [expr {$worst + $load_delay_window}]
    set over 0
    set sized 0
    set left {}
    foreach pin [sizable_drivers] {
        if {[get_property [get_nets -of_objects $pin] wire_capacitance] < $least_wire} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > $limit} {
            continue
        }
        set delay [load_delay $pin]
        if {$delay <= $load_delay_aim} {
            continue
        }
        set inst [get_property $pin instance]
        set cell [get_property $inst ref_name]
        set parts [cell_name_parts $cell]
        set family [expr {$parts eq "" ? "" : "[lindex $parts 0] [lindex $parts 2]"}]
        set stronger {}
        if {[dict exists $families $family]} {
            set order [dict get $families $family]
            set stronger [lrange $order [expr {[lsearch -exact $order $cell] + 1}] end]
        }
        set best [list $delay $cell]
        set bounded [expr {$delay <= $load_delay_bound ? $cell : ""}]
        foreach candidate $stronger {
            replace_cell $inst $candidate
            set delay [load_delay $pin]
            if {$delay < [lindex $best 0]} {
                set best [list $delay $candidate]
            }
            if {$bounded eq "" && $delay <= $load_delay_bound} {
                set bounded $candidate
            }
            if {$delay <= $load_delay_aim} {
                break
            }
        }
        if {[lindex $best 0] <= $load_delay_aim} {
            replace_cell $inst [lindex $best 1]
            incr sized
            continue
        }
        if {$bounded ne ""} {
            replace_cell $inst $bounded
            if {$bounded ne $cell} {
                incr sized
            }
            continue
        }
        incr over

        # Drive the wire from a buffer beside the driver where no drive of its own meets the bound.
        # The driver keeps its cell, since it then drives only the buffer's input. A buffer that
        # costs the path slack is taken out again, and the driver keeps its strongest drive.
        replace_cell $inst $cell
        set wire [get_property [get_nets -of_objects $pin] wire_capacitance]
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set place [[[ord::get_db_block] findInst [get_full_name $inst]] getLocation]
        set micron [[ord::get_db_tech] getDbUnitsPerMicron]
        set name ${prefix}_[incr buffered]
        set buffer [insert_buffer -buffer_cell [lindex $buffers 0] -load_pins $loads -buffer_name $name -net_name $name \
            -location [lmap value $place {expr {double($value) / $micron}}]]
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        foreach candidate $buffers {
            replace_cell $buffer $candidate
            set delay [expr {[delay_per_ff $output] * $wire}]
            if {$delay <= $load_delay_bound} {
                break
            }
        }
        set after [get_property $pin slack_max]
        if {$after < $slack - $load_delay_cost && $after < $worst + $load_delay_room} {
            remove_buffers $buffer
            incr buffered -1
            replace_cell $inst [lindex $best 1]
            incr sized
            lappend left [list [get_full_name $pin] [lindex $best 1] [format %.1f [lindex $best 0]]]
        } elseif {$delay > $load_delay_bound} {
            lappend left [list [get_full_name $pin] $cell $candidate [format %.1f $delay]]
        }
    }
    set handle [open $report w]
    puts $handle "bound $load_delay_bound ps, window $load_delay_window ps above setup slack [format %.1f [expr {$limit - $load_delay_window}]] ps"
    puts $handle "aim $load_delay_aim ps"
    puts $handle "drivers that no drive of their own holds to the bound $over"
    puts $handle "drivers sized up $sized"
    puts $handle "wires given a buffer $buffered"
    puts $handle "drivers left over the bound [llength $left]"
    foreach entry $left {
        puts $handle "  $entry"
    }
    close $handle
    puts "flow: load delay, $sized drivers within $load_delay_window ps of the worst slack sized up towards $load_delay_aim ps,\
        $over over $load_delay_bound ps at every drive of their own, $buffered of them buffered, [llength $left] left over"
}

# Count the drivers within the window whose load delay passes the bound
proc count_load_delay {} {
    global load_delay_bound load_delay_window
    set least_wire [expr {$load_delay_bound / 40.0}]
    set limit [expr {[sta::worst_slack -max] + $load_delay_window}]
    set over 0
    foreach pin [sizable_drivers] {
        if {[get_property [get_nets -of_objects $pin] wire_capacitance] < $least_wire} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack <= $limit && [load_delay $pin] > $load_delay_bound} {
            incr over
        }
    }
    return $over
}
