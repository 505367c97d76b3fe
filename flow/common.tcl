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

# Open the checkpoint of an earlier stage with its constraints and wire values
proc open_stage {stage} {
    global flow_dir flow_sdc setup_dir dont_use design
    read_db [file join $flow_dir $stage $design.odb]
    read_sdc $flow_sdc
    source [file join $setup_dir rc.tcl]
    set_dont_use $dont_use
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
