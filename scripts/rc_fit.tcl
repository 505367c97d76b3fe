# Routed wire by net and layer

# Run in the router with RC_STAGE (a detailed-routed stage) and RC_OUT (a folder of your own).
# With RC_ESTIMATE=1 and a globally routed stage it writes the lengths that the estimate sees.
source [file join [file dirname [info script]] .. flow common.tcl]
set stage $env(RC_STAGE)
set out_dir $env(RC_OUT)
file mkdir $out_dir
set ::clock_tree_built 1
open_stage $stage
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metals {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M\d+$} [$layer getName]]} {
        lappend metals [$layer getName]
    }
}
set cuts [lmap index [lrange [lsort -integer [lmap name $metals {string range $name 1 end}]] 0 end-1] {string cat V $index}]

# Mark the clock nets: those the tree builder marked, and every net on a register's clock pin
set clock_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
foreach net [get_nets -quiet -of_objects [all_registers -clock_pins]] {
    dict set clock_nets [get_full_name $net] 1
}

# Walk one net's wire and sum its centre-line length by layer and its vias by cut layer
proc wire_lengths {wire} {
    upvar lengths lengths vias vias
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set previous {}
            } \
            $::odb::dbWireDecoder_JUNCTION {
                set previous [$decoder getPoint]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint_ext] 0 1]
                if {$previous ne {}} {
                    set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                    dict incr lengths [[$decoder getLayer] getName] $step
                }
                set previous $point
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [[$via getBottomLayer] getName]
                dict incr vias V[string range $bottom 1 end]
            }
    }
    odb::delete_dbWireDecoder $decoder
}

set estimate_view [expr {[info exists env(RC_ESTIMATE)] && $env(RC_ESTIMATE) ni {"" 0}}]
if {$estimate_view} {
    # On a globally routed stage, write the lengths that the estimate prices instead of wires.
    # Each layer in turn is given 1 fF/um and every other layer none, so that each net's estimated
    # wire capacitance is its length on that layer, on exactly the routes and layers the estimate uses.
    set guided 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]] > 0} {
            incr guided
        }
    }
    if {$guided == 0} {
        error "rc: $stage holds no global route guides to estimate from"
    }
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    # Measure the routes as the estimate of one group of nets does, where RC_ESTIMATE_HOOK names its hook
    if {[info exists env(RC_ESTIMATE_HOOK)] && $env(RC_ESTIMATE_HOOK) ne ""} {
        flow_hook $env(RC_ESTIMATE_HOOK)
    }
    set lengths [dict create]
    foreach layer $metals {
        foreach other $metals {
            set_layer_rc -layer $other -resistance 0 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
        }
        estimate_parasitics -global_routing
        foreach net $nets {
            dict set lengths [$net getName] $layer [get_property [sta::db_net_to_sta $net] wire_capacitance]
        }
        puts "rc: priced $layer alone on the global routes"
    }

    # Check that the layers add up to the estimate of the flow's own table
    set table [file join $setup_dir rc.tcl]
    set handle [open $table]
    set text [read $handle]
    close $handle
    set table_cap [dict create]
    foreach {- layer capacitance} [regexp -all -inline -line {^set_layer_rc -layer (M\d+) -resistance \S+ -capacitance (\S+)$} $text] {
        dict set table_cap $layer $capacitance
    }
    foreach layer $metals {
        if {![dict exists $table_cap $layer]} {
            error "rc: $table sets no capacitance for $layer"
        }
    }
    source $table
    estimate_parasitics -global_routing
    set mismatched 0
    foreach net $nets {
        set capacitance [get_property [sta::db_net_to_sta $net] wire_capacitance]
        set sum 0.0
        foreach layer $metals {
            set sum [expr {$sum + [dict get $lengths [$net getName] $layer] * [dict get $table_cap $layer]}]
        }
        if {abs($sum - $capacitance) > 1e-3 * $capacitance + 1e-6} {
            incr mismatched
        }
    }
    if {$mismatched > 0} {
        error "rc: on $mismatched nets the estimate is not the sum of its layers' lengths"
    }

    set path [file join $out_dir estimate.txt]
    set handle [open $path w]
    puts $handle "# stage $stage design $design units um view estimate"
    puts $handle [join [list net class pins pin_cap_ff {*}[lmap name $metals {string cat L_ $name}]] " "]
    foreach net $nets {
        set sta_net [sta::db_net_to_sta $net]
        set name [get_full_name $sta_net]
        set class [expr {[dict exists $clock_nets [$net getName]] || [dict exists $clock_nets $name] ? "clock" : "signal"}]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set fields [list $name $class $pins [format %.6g [get_property $sta_net pin_capacitance]]]
        foreach layer $metals {
            lappend fields [format %.4f [dict get $lengths [$net getName] $layer]]
        }
        puts $handle [join $fields " "]
    }
    close $handle
    puts "rc: wrote the estimated lengths of [llength $nets] nets to $path"
} else {
    # Write one line a routed net
    set path [file join $out_dir nets.txt]
    set handle [open $path w]
    puts $handle "# stage $stage design $design units um"
    puts $handle [join [list net class pins pin_cap_ff {*}[lmap name $metals {string cat L_ $name}] {*}[lmap name $cuts {string cat N_ $name}]] " "]
    set written 0
    set skipped 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr skipped
            continue
        }
        set lengths [dict create]
        set vias [dict create]
        wire_lengths $wire
        set sta_net [sta::db_net_to_sta $net]
        set name [get_full_name $sta_net]
        set class [expr {[dict exists $clock_nets [$net getName]] || [dict exists $clock_nets $name] ? "clock" : "signal"}]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set pin_cap [get_property $sta_net pin_capacitance]
        set fields [list $name $class $pins [format %.6g $pin_cap]]
        foreach layer $metals {
            set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
            lappend fields [format %.4f [expr {$length / double($dbu)}]]
        }
        foreach cut $cuts {
            lappend fields [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
        }
        puts $handle [join $fields " "]
        incr written
    }
    close $handle
    puts "rc: wrote $written routed nets to $path, $skipped nets have no wire"

    # List the nets drawn under a non-default rule
    set path [file join $out_dir rules.txt]
    set handle [open $path w]
    puts $handle "# stage $stage design $design"
    puts $handle "net rule"
    set ruled 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            puts $handle "[get_full_name [sta::db_net_to_sta $net]] [$rule getName]"
            incr ruled
        }
    }
    close $handle
    puts "rc: wrote the $ruled nets under a non-default rule to $path"
}
