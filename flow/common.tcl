# Layout session set-up

set flow_scripts [file dirname [info script]]
set setup_dir $env(FLOW_SETUP_DIR)
set flow_dir $env(FLOW_DIR)
set design $env(DESIGN_TOP)
set flow_sdc $env(FLOW_SDC)
source [file join $setup_dir setup.tcl]
set_thread_count $env(FLOW_THREADS)

# Read the slow and fast corners, or those that the session asks for
set corners {ss ff}
if {[info exists env(FLOW_CORNERS)]} {
    set corners $env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $libs($corner) $macro_libs($corner)] {
        read_liberty -corner $corner $lib
    }
}

# Source a tool's own hook for this point of the flow, where one exists
proc flow_hook {name} {
    global env
    if {[info exists env(FLOW_HOOKS)]} {
        set hook [file join $env(FLOW_HOOKS) $name.tcl]
        if {[file exists $hook]} {
            puts "flow: hook $name"
            uplevel #0 [list source $hook]
        }
    }
}

# Options of hold repair that a tool's hook may add
set hold_repair_options {}
flow_hook hold_repair

# Options of the base layout's detailed routes, which a tool's hook may add
set detailed_route_options {}
flow_hook detailed_route

# Open the checkpoint of an earlier stage with its constraints and wire values. A routed stage's
# extraction is read ahead of the constraints, as sign-off reads it, because the port budgets
# take their reference register from the timing at hand when the constraints are read.
set rc_table [file join $setup_dir rc.tcl]
proc open_stage {stage {spef ""}} {
    global flow_dir flow_sdc rc_table dont_use design corners
    read_db [file join $flow_dir $stage $design.odb]
    if {$spef ne ""} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
    read_sdc $flow_sdc
    source $rc_table
    set_dont_use $dont_use
    flow_hook dont_use
}

# Nets of the clock network: those that the tree builder marked, and those on a register's clock pin
proc clock_net_names {} {
    set names [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set names [$net getName] 1
        }
    }
    foreach net [get_nets -quiet -of_objects [all_registers -clock_pins]] {
        dict set names [get_full_name $net] 1
    }
    return $names
}

# Copy the nets of a SPEF file whose names are keys of a dict into another SPEF file
proc copy_spef_nets {from to names} {
    set in [open $from]
    set out [open $to w]
    set section header
    set map [dict create]
    set keep 1
    set count 0
    while {[gets $in line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set section map
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> index]} {
            set section nets
            set name [expr {[dict exists $map $index] ? [dict get $map $index] : $index}]
            set keep [dict exists $names [string map [list "\\" ""] $name]]
            incr count $keep
        } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
            dict set map $index $name
        }
        if {$section ne "nets" || $keep} {
            puts $out $line
        }
    }
    close $in
    close $out
    return $count
}

# Split the clock nets into those under a non-default rule (the trunk) and the others
proc clock_net_groups {} {
    set block [ord::get_db_block]
    set trunk [dict create]
    set other [dict create]
    dict for {name -} [clock_net_names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
            dict set trunk $name 1
        } else {
            dict set other $name 1
        }
    }
    return [list $other $trunk]
}

# Estimate parasitics on the global routes. The clock nets are drawn beside fewer neighbours than
# the signals, and the trunk under its spacing rule, so each group is priced by a table of its own,
# fitted to its extraction. A tool's hook GROUP_estimate may choose how the group's routes are
# measured, and table_estimate restores the way that the other tables were fitted on. The router keeps one value a layer for every net, so each clock table's
# estimate is written to a SPEF, and its nets are copied out and read over the signal table's
# estimate. The folder holds the clock nets' SPEF files; a SPEF file given as well receives the
# signal table's estimate of every net.
set clock_rc_table [file join $setup_dir rc_clock.tcl]
set trunk_rc_table [file join $setup_dir rc_trunk.tcl]
proc estimate_global_routes {folder {spef ""}} {
    global rc_table clock_rc_table trunk_rc_table corners
    lassign [clock_net_groups] clock_names trunk_names
    set groups [list clock $clock_rc_table $clock_names trunk $trunk_rc_table $trunk_names]
    foreach {group table names} $groups {
        flow_hook ${group}_estimate
        source $table
        estimate_parasitics -global_routing -spef_file [file join $folder ${group}_estimate_all.spef]
        flow_hook table_estimate
    }
    source $rc_table
    estimate_parasitics -global_routing {*}[expr {$spef eq "" ? {} : [list -spef_file $spef]}]

    # Read each corner's clock nets; with several corners the estimate writes NAME_CORNER.spef
    set counts {}
    foreach {group table names} $groups {
        set all [file join $folder ${group}_estimate_all.spef]
        foreach corner $corners {
            set from [expr {[llength $corners] == 1 ? $all : "[file rootname $all]_$corner.spef"}]
            set to [file join $folder ${group}_estimate_$corner.spef]
            if {![file exists $from]} {
                error "flow: the $group estimate wrote no $from"
            }
            set count [copy_spef_nets $from $to $names]
            file delete $from
            if {$count < [dict size $names] / 2} {
                error "flow: the $group estimate at $corner holds $count of [dict size $names] nets"
            }
            read_spef -corner $corner $to
        }
        lappend counts "$count $group nets from [file tail $table]"
    }
    puts "flow: global-route estimate, [join $counts {, }], the other nets from [file tail $rc_table]"
}

# Global routing settings of the route stage, which the ECO stage's reroutes and the correlation's
# replay must share, so that every stage's global routes are planned alike
proc global_routing_setup {} {
    # Keep signals on M2 to M7 and the tree's upper levels on M6 and M7
    set_routing_layers -signal M2-M7 -clock M6-M7

    # Hold back part of each layer's capacity for the detailed router's pin access and vias.
    # M6 keeps all of its own: it is the only horizontal layer over the macros, and under each M8
    # strap the grid's via stacks leave it one or two tracks a gcell, which any cut rounds to overflow.
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6 0
    set_global_routing_layer_adjustment M7 0.15
    flow_hook global_route
}

# Save a stage as database, DEF and netlist
proc save_stage {stage} {
    global flow_dir design
    set folder [file join $flow_dir $stage]
    write_db [file join $folder $design.odb]
    write_def [file join $folder $design.def]
    write_verilog [file join $folder $design.v]
    puts "flow: saved $stage"
}

# Write a report into the stage's folder
proc stage_report {stage name command} {
    global flow_dir
    set path [file join $flow_dir $stage $name.rpt]
    set text [uplevel 1 [list with_output_to_variable $command]]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Write the supply connection of every instance
proc write_supply_report {path} {
    set count 0
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        incr count
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set handle [open $path w]
    puts $handle "instances $count"
    puts $handle "unconnected_supply_pins [llength $open]"
    foreach name $open {
        puts $handle "  $name"
    }
    close $handle
}

# Fill every empty site and connect the new cells' supplies. Each threshold flavour
# needs fill cells of its own, because the filler must continue the implant of the
# cells beside it.
proc fill_rows {} {
    global fill_cells
    set fillers {}
    foreach flavour {R L SL} {
        foreach cell $fill_cells {
            lappend fillers [regsub {_R$} $cell _$flavour]
        }
    }
    filler_placement $fillers
    global_connect
}
