# Routed ECO stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] load_delay.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] row_ends.tcl]
set stage 7_eco
set report_dir [file join $flow_dir $stage]

# Time the routed layout on its extracted parasitics
set ::clock_tree_built 1
open_stage 6_droute [file join $flow_dir 6_droute $design.spef]
set_propagated_clock [all_clocks]
set spares [spare_inventory]
hold_fanout_limit
global_routing_setup
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir electrical_before.rpt]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts "flow: before the ECO, setup slack [format %.1f $setup_before] ps, hold slack [format %.1f $hold_before] ps"

# Recover power where setup and hold have slack beyond the margins, then mend what is left
source [file join $flow_scripts recover.tcl]

# Record each net's pins with the master and place of their cells
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

# Mend the last setup, hold and limit violations on the routed layout. Hold is mended to 4 ps:
# with 3 ps, endpoints that the repair left clear ended 1.0 and 0.2 ps short after the final
# extraction on two layouts with spare cells (spares-6 and spares-7), a port and a scan path whose
# clock or wire the reroutes had moved. 6 ps took 1,656 cells where 4 ps takes 621 (spares-8, spares-9).
set setup_margin 0
set hold_margin 4
set pins_before [net_pins]
remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Repair hold into the register-file macros to 6 ps more than elsewhere. On r16-a2 a queue
# macro input that the estimate read above the margin ended 0.2 ps inside the macros' hold
# margin on the final extraction, and 2 ps more left it unrepaired. With 6 ps more, the same
# ECO on that run's routed layout left every macro input 5.4 ps clear of the margin.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] \
    -filter "name == rclk || name == wclk"]
set macro_hold_uncertainty [expr {8 + $macro_hold_margin}]
set_clock_uncertainty -hold [expr {$macro_hold_uncertainty + 6}] $macro_clock_pins
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clock_pins

# Put a delay cell in front of each hold endpoint that the repair left behind
set hold_cell [lindex $hold_cells 3]
set added 0
with_output_to_variable hold_ends {report_checks -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -format end}
foreach line [split $hold_ends "\n"] {
    if {![regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?\S+\s+\S+\s+(-[\d.]+)} $line -> pin slack]} {
        continue
    }
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] \
        -buffer_name eco_hold_$added -net_name eco_hold_$added
    incr added
}
puts "flow: $added delay cells put in front of hold endpoints"

# Mend the slew and load limits once more: on trial t9 a delay cell of the hold repair drove three
# of a bank macro's mask pins, 15 fF, at 344 ps of slew against the 320 ps limit
repair_design
repair_fanout "the ECO's repair"
detailed_placement
check_placement -verbose

# The route stage moved the large drivers off the row ends that hang from one supply via; a move
# here would change nets after their repair on the extraction, so the ECO's own are counted only
puts "flow: [llength [drivers_on_row_ends]] large drivers stand beyond the outermost supply strap of their rows"

# Remove the wires of every net whose pins or cells changed, so that they are routed anew
set touched 0
foreach {name entry} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entry} {
        continue
    }
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
set cells_after [llength [[ord::get_db_block] getInsts]]
puts "flow: [expr {$cells_after - $cells_before}] cells added, $touched nets to route again"

# Refill the rows and route the changed nets. The saved global routes, which the stage's
# estimate is priced on, stay those that the detailed router followed: the route stage's
# for every net that no change touched. A whole new plan moved the estimate of unchanged
# nets, and took the 200 worst endpoints past 10 ps from 3 to 6 on release 1.4's layout.
fill_rows
global_route -end_incremental -congestion_report_file [file join $report_dir congestion.rpt]
if {[file exists [file join $report_dir congestion.rpt]] && [file size [file join $report_dir congestion.rpt]] > 0} {
    error "flow: the ECO's global routes overflow, see [file join $report_dir congestion.rpt]"
}
if {$touched > 0} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 {*}$detailed_route_options \
        -output_drc [file join $report_dir route_drc.rpt] -verbose 1
}
flow_hook eco

# Check and save the repaired layout
write_fanout_report [file join $report_dir fanout.rpt]
check_spares $spares
source [file join $flow_scripts route_checks.tcl]
finish_routed_stage $stage
