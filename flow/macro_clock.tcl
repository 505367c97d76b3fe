# Bank macro clocks

# The macros want 50 ps of hold on their inputs, and the tree builder clocks them with the
# registers, behind buffers of their own. Each such buffer is moved up the tree to the net whose
# arrival brings the macro closest to a target ahead of the registers, so that the write and read
# inputs need no hold buffers.

# Instances of the macros
proc macro_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend names [get_cells [string map [list "\\" ""] [$inst getName]]]
        }
    }
    return $names
}

# Move the buffers that drive only macro clock pins up the tree, towards the target arrival
proc lift_macro_clocks {target sizes} {
    set block [ord::get_db_block]
    set macro_pins [get_pins -of_objects [macro_cells] -filter "name == wclk || name == rclk"]
    if {[llength $macro_pins] == 0} {
        error "flow: no macro clock pins found"
    }

    # Buffers in front of the macros, each with the macro clock pins it drives
    set drivers [dict create]
    foreach pin $macro_pins {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $pin
    }

    # A level's arrival is taken this far short of the target, which sizing the buffer makes up
    set lead 15.0
    set lifted 0
    set moves {}
    dict for {name pins} $drivers {
        set buffer [get_cells $name]
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        set input [get_pins -of_objects $buffer -filter "direction == input"]
        if {[llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != [llength $pins]} {
            error "flow: $name drives other pins beside the macros' clocks"
        }

        # Stage delay of the buffer itself, then the arrival it would have from each net above
        set own [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
        set best [get_full_name [get_nets -of_objects $input]]
        set best_error [expr {abs([get_property $output arrival_max_rise] - $target)}]
        set pin $input
        for {set level 0} {$level < 6} {incr level} {
            set above [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$above eq "" || ![regexp {^(BUF|INV|CKINV)} [get_property [get_cells -of_objects $above] ref_name]]} {
                break
            }
            set pin [get_pins -of_objects [get_cells -of_objects $above] -filter "direction == input"]
            set net [get_nets -of_objects $pin]
            set error [expr {abs([get_property $pin arrival_max_rise] + $own + $lead - $target)}]
            # An inverter above keeps the buffer's polarity only two levels up
            if {$error < $best_error && [string match BUF* [get_property [get_cells -of_objects $above] ref_name]]} {
                set best [get_full_name $net]
                set best_error $error
            }
        }
        if {$best ne [get_full_name [get_nets -of_objects $input]]} {
            lappend moves [list $name $best]
        }
    }

    # Reconnect after every choice is made, so that each choice sees the same tree
    set vacated {}
    foreach move $moves {
        lassign $move name net_name
        set inst [$block findInst $name]
        set iterm [lindex [lmap it [$inst getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0]
        lappend vacated [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [$block findNet $net_name]
        incr lifted
    }

    # A tree buffer whose only loads were moved away is left driving nothing. Remove it with its
    # net, then its own driver if that is left without a load in turn.
    set removed {}
    while {[llength $vacated] > 0} {
        set net [$block findNet [lindex $vacated 0]]
        set vacated [lrange $vacated 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads [lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
        set sources [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
        if {[llength $loads] > 0 || [llength $sources] != 1} {
            continue
        }
        set driver [[lindex $sources 0] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} {
            error "flow: [$net getName] lost its loads to the moves, but its driver [$driver getName] is a $master"
        }
        set inputs [lmap it [$driver getITerms] {expr {[$it isInputSignal] && [$it getNet] ne "NULL" ? $it : [continue]}}]
        lappend removed "[$driver getName] ($master)"
        lappend vacated {*}[lmap it $inputs {[$it getNet] getName}]
        delete_instance [get_cells [string map [list "\\" ""] [$driver getName]]]
        delete_net [get_nets [string map [list "\\" ""] [$net getName]]]
    }
    puts "flow: removed [llength $removed] tree buffers that the moves left without a load[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]"

    # Size each buffer for the arrival closest to the target, never earlier
    set resized 0
    dict for {name pins} $drivers {
        set cell [get_cells $name]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set original [get_property $cell ref_name]
        set best $original
        set best_error {}
        foreach master $sizes {
            replace_cell $cell $master
            set arrival [get_property $output arrival_max_rise]
            set error [expr {$arrival >= $target ? $arrival - $target : 1000.0 + $target - $arrival}]
            if {$best_error eq "" || $error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        replace_cell $cell $best
        if {$best ne $original} {
            incr resized
        }
    }
    set arrivals [lmap pin $macro_pins {get_property $pin arrival_max_rise}]
    puts "flow: [llength $macro_pins] macro clock pins behind [dict size $drivers] buffers, $lifted moved up the tree\
        and $resized resized, arriving [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps\
        for a target of [format %.1f $target] ps"
}
