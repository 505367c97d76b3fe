# Power recovery on the routed layout

# Refuse estimated wires. A full extraction leaves only the drivers without a
# load unannotated, 55 of them on release 1.1. The open outputs of the spare
# cells are such drivers too, about 1,600 of them, so they are left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin] && ![string match spare_* $pin]} {
        incr unannotated
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] || $unannotated > 100} {
    error "flow: recovery needs the extracted parasitics of the layout: $unannotated unannotated drivers besides the spares'"
}
puts "flow: $listed unannotated drivers, $unannotated of them outside the spare cells"

# Keep these margins at every corner. The caller has read the extraction of the
# routed stage, and each change is timed on it, while the nets that are routed
# again keep their old wires until the next extraction. The setup margin covers
# their coupling to neighbours, which moved the worst paths of release 1.1 by up
# to 5 ps. The hold margin keeps the 4 ps that the ECO repairs hold to, and 1 ps
# more for the same reason. Where the worst slack before recovery is lower, that
# slack is kept instead, and the ECO's repair that follows mends the rest.
set recover_setup_margin 10.0
set recover_hold_margin 5.0
set recover_setup_before [sta::worst_slack -max]
set recover_hold_before [sta::worst_slack -min]
set recover_hold_limit [expr {min($recover_hold_margin, $recover_hold_before)}]

# Keep the fan-out limit as well, which a removed delay cell breaks where it joins two wide nets
hold_fanout_limit
set recover_electrical [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
puts "flow: recovery from setup slack [format %.1f $recover_setup_before] ps and hold slack\
    [format %.1f $recover_hold_before] ps"

# Find the setup floor: the slack of the 200th worst endpoint, plus 10 ps. A
# recovery that spends every path down to one figure packs thousands of endpoints
# into the band of the 200 worst, which the correlation compares, and the choice
# then falls on the paths whose wires the estimate prices lowest. Above the floor
# the 200 worst stay as the routed stage left them. The 10 ps covers the final
# extraction's shift of the endpoints that the recovery brings to the floor: on
# release 1.4, 2 of 1,602 such endpoints moved more than 5 ps down, none 10 ps.
set recover_rank 200
set recover_floor_margin 10.0
set slacks {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
        lappend slacks $slack
    }
}
set recover_rank_slack [lindex [lsort -real $slacks] [expr {min($recover_rank, [llength $slacks]) - 1}]]
set recover_floor [expr {max($recover_setup_margin, $recover_rank_slack + $recover_floor_margin)}]
set recover_setup_limit [expr {min($recover_floor, $recover_setup_before)}]
puts "flow: setup floor [format %.1f $recover_floor] ps, endpoint $recover_rank of [llength $slacks] at\
    [format %.1f $recover_rank_slack] ps"

# Keep more setup slack at the driver of a net that is routed again. Such nets of
# weak gates came out up to a fifth heavier, and 16 ps slower, than the wires that
# they were timed on.
set recover_reroute_margin 20.0

# Check timing, limits and the slack at given pins
proc recover_fits {pins slack} {
    global recover_setup_limit recover_hold_limit recover_electrical recover_checks
    incr recover_checks
    if {[sta::worst_slack -max] < $recover_setup_limit || [sta::worst_slack -min] < $recover_hold_limit} {
        return 0
    }
    foreach pin $pins {
        if {[get_property $pin slack_max] < $slack} {
            return 0
        }
    }
    lassign $recover_electrical slew cap fanout
    expr {[sta::max_slew_violation_count] <= $slew && [sta::max_capacitance_violation_count] <= $cap
        && [sta::max_fanout_violation_count] <= $fanout}
}

# Check the load delay aim at outputs that end within its window of the slack that the
# recovery keeps
proc recover_keeps_load_delay {pins} {
    global load_delay_aim load_delay_window recover_setup_limit
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack <= $recover_setup_limit + $load_delay_window
                && [load_delay $pin] > $load_delay_aim} {
            return 0
        }
    }
    return 1
}

# Find the outputs of a cell
proc recover_outputs {inst} {
    get_pins -of_objects $inst -filter "direction == output"
}

# Find the drivers of a cell's nets
proc recover_drivers {inst} {
    get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $inst]] -filter "direction == output"
}

# Find the worst setup slack of pins
proc recover_slack {pins} {
    set slack 1e30
    foreach pin $pins {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

# Try changes of master, halving the list until the failing parts are found. A
# change of drive sends the cell's nets to the router again, so their drivers are
# held to the larger margin.
proc recover_swap {changes} {
    global recover_floor recover_reroute_margin
    set pins {}
    foreach change $changes {
        lassign $change inst from to
        replace_cell $inst $to
        lappend pins {*}[recover_drivers $inst]
    }
    set outputs {}
    foreach change $changes {
        lappend outputs {*}[recover_outputs [lindex $change 0]]
    }
    if {[recover_fits $pins [expr {$recover_floor + $recover_reroute_margin}]]
            && [recover_keeps_load_delay $outputs]} {
        return $changes
    }
    foreach change $changes {
        lassign $change inst from to
        replace_cell $inst $from
    }
    if {[llength $changes] == 1} {
        return {}
    }
    set half [expr {[llength $changes] / 2}]
    concat [recover_swap [lrange $changes 0 $half-1]] [recover_swap [lrange $changes $half end]]
}

# Try changes in groups, most slack first. A group that is kept whole doubles the
# next one, and a group with a change taken back halves it.
proc recover_groups {changes} {
    set changes [lsort -real -decreasing -index 3 $changes]
    set kept {}
    set size 16
    while {[llength $changes] > 0} {
        set group [lrange $changes 0 $size-1]
        set changes [lrange $changes $size end]
        set passed [recover_swap $group]
        lappend kept {*}$passed
        set size [expr {[llength $passed] == [llength $group] ? min(2 * $size, 1024) : max($size / 2, 4)}]
    }
    return $kept
}

# Collect the timed cells and the clock network. The clock network keeps its
# cells, because the tree was balanced with them and this step measures neither
# skew nor insertion delay.
set timed_cells [dict create]
foreach lib_cell [get_lib_cells *] {
    dict set timed_cells [get_name $lib_cell] 1
}
set clock_network [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
        dict set clock_network [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Keep the synchronizer stages as well, because a slower flavour leaves a
# metastable stage less time to settle
set synchronizer_stages {*.first_stage* *.second_stage* *.u_first *.u_second}

# List the cells open to recovery
proc recover_open_cells {} {
    global clock_network timed_cells synchronizer_stages
    set block [ord::get_db_block]
    set cells {}
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        if {[dict exists $clock_network $name] || [[$block findInst $name] isDoNotTouch]} {
            continue
        }
        if {[lsearch -exact [lmap pattern $synchronizer_stages {string match $pattern $name}] 1] >= 0} {
            continue
        }
        if {[dict exists $timed_cells $cell] && [cell_name_parts $cell] ne ""} {
            lappend cells $inst
        }
    }
    return $cells
}

# Sum the standard cell area in um2
proc recover_cell_area {} {
    global timed_cells
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [dict exists $timed_cells [$master getName]]} {
            incr area [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double($area) / $micron / $micron}
}

# Find the next smaller drive of each cell; the families leave out barred cells
set smaller [dict create]
foreach order [dict values [cell_families]] {
    for {set index 1} {$index < [llength $order]} {incr index} {
        dict set smaller [lindex $order $index] [lindex $order $index-1]
    }
}
set recover_started [clock seconds]
set recover_checks 0
set area_before [recover_cell_area]
puts "flow: [llength [recover_open_cells]] cells open to recovery, [dict size $clock_network] clock cells kept"

# Leave every cell's threshold flavour as it is. Swaps to RVT saved 0.21 mW of the
# cells' 62 mW at TT on release 1.4, where leakage is 0.02 mW, and 0.04 mW above the
# floor, where they took the slack that the downsizing would have used.

# Remove the fillers and open a routing session
remove_fillers
global_route -start_incremental
set reroute [dict create]

# Downsize cells by one drive step
set changes {}
foreach inst [recover_open_cells] {
    set cell [get_property $inst ref_name]
    if {![dict exists $smaller $cell]} {
        continue
    }
    set slack [recover_slack [recover_drivers $inst]]
    if {$slack >= $recover_floor + $recover_reroute_margin} {
        lappend changes [list $inst $cell [dict get $smaller $cell] $slack]
    }
}
set downsized [recover_groups $changes]
foreach change $downsized {
    foreach net [get_nets -of_objects [get_pins -of_objects [lindex $change 0]]] {
        dict set reroute [get_full_name $net] 1
    }
}
puts "flow: [llength $downsized] of [llength $changes] cells downsized, [expr {[clock seconds] - $recover_started}] s"

# Remove delay cells, most hold slack first. A delay cell goes where the hold
# slack through it, less its own delay, keeps the hold margin. A removal that
# breaks a limit all the same is undone with the same cell in the same place, and
# its new net is then timed on an estimate. The driver, whose net is routed again,
# keeps the floor and the reroute margin, as a downsized cell's drivers do: with
# 10 ps and that margin, removals on release 1.4's layout brought endpoints into the
# band of the 200 worst and took the misses past 10 ps from 4 to 8.
set delay_cells [lsearch -all -inline $hold_cells HB*]
set candidates {}
foreach inst [recover_open_cells] {
    if {[get_property $inst ref_name] ni $delay_cells} {
        continue
    }
    set nets [get_nets -of_objects [get_pins -of_objects $inst]]
    if {[llength $nets] == 2 && [llength [get_ports -quiet -of_objects $nets]] == 0} {
        lappend candidates [list $inst [get_property [recover_outputs $inst] slack_min]]
    }
}
set removed 0
set undone 0
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set inst [lindex $candidate 0]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [recover_outputs $inst]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[get_property $driver slack_max] < $recover_floor + $recover_reroute_margin} {
        continue
    }

    # Skip unconstrained pins, whose infinite arrivals have no difference
    if {[catch {expr {[get_property $output slack_min]
            - max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                  [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}} left]
        || $left < $recover_hold_margin} {
        continue
    }
    set cell [get_property $inst ref_name]
    set place [[[ord::get_db_block] findInst [get_full_name $inst]] getLocation]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    remove_buffers $inst
    if {[recover_fits $driver [expr {$recover_floor + $recover_reroute_margin}]]} {
        dict set reroute [get_full_name [get_nets -of_objects $driver]] 1
        incr removed
        continue
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name recover_undo \
        -location [lmap value $place {expr {double($value) / $micron}}]]
    foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] {
        dict set reroute [get_full_name $net] 1
    }
    incr undone
}
puts "flow: $removed delay cells removed, $undone removals undone, [expr {[clock seconds] - $recover_started}] s"

# Place the changed cells and route their nets again
detailed_placement
check_placement -verbose
foreach name [dict keys $reroute] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
fill_rows
set congestion [file join $report_dir recover_congestion.rpt]
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "flow: the recovery's global routes overflow, see $congestion"
}
if {[dict size $reroute] > 0} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 {*}$detailed_route_options \
        -output_drc [file join $report_dir recover_drc.rpt] -verbose 1
}

# Write each endpoint's setup slack as the recovery leaves it, for scripts/recovery_floor.py
set handle [open [file join $report_dir recover_endpoints.txt] w]
puts $handle "# setup slack in ps after the recovery, floor [format %.2f $recover_floor]"
foreach pin [sta::endpoints] {
    puts $handle "[get_full_name $pin] [get_property $pin slack_max]"
}
close $handle

# Report the recovery
set area_after [recover_cell_area]
set handle [open [file join $report_dir recover.rpt] w]
puts $handle "cells downsized [llength $downsized]"
puts $handle "delay cells removed $removed"
puts $handle "removals undone $undone"
puts $handle "nets routed again [dict size $reroute]"
puts $handle "timing checks $recover_checks"
puts $handle "cell area [format %.2f $area_before] [format %.2f $area_after]"
puts $handle "setup floor [format %.2f $recover_floor]"
puts $handle "setup slack [format %.2f $recover_setup_before] [format %.2f [sta::worst_slack -max]]"
puts $handle "hold slack [format %.2f $recover_hold_before] [format %.2f [sta::worst_slack -min]]"
close $handle
puts "flow: cell area [format %.1f $area_before] to [format %.1f $area_after] um2, [dict size $reroute] nets routed again,\
    setup slack [format %.1f [sta::worst_slack -max]] ps and hold slack [format %.1f [sta::worst_slack -min]] ps\
    before extraction, [expr {[clock seconds] - $recover_started}] s"
