# Global routing stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] load_delay.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] row_ends.tcl]
set stage 5_route
set report_dir [file join $flow_dir $stage]

# Count port budgets from the built tree
set ::clock_tree_built 1
open_stage 4_cts
set spares [spare_inventory]
set_propagated_clock [all_clocks]
hold_fanout_limit

# Move the large drivers of the placement and the tree off the row ends that hang from one
# supply via, so that the routes and every repair from here on see them where they stay
set row_end_moves [move_drivers_off_row_ends]
detailed_placement
set row_end_left [drivers_left_on_row_ends $row_end_moves]
puts "flow: [llength $row_end_moves] large drivers moved inside the outermost supply strap of their rows, [llength $row_end_left] of them left beyond it by the legalizer"

# Plan global routes with the layers and capacities that every later stage shares
global_routing_setup

# Stop on any global route that leaves overflow
proc check_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        set handle [open $report]
        set count [regexp -all -line {^violation type} [read $handle]]
        close $handle
        error "flow: global routing left $count gcell edges over capacity, see $report"
    }
    puts "flow: no overflow"
}

# Route every net
global_route -congestion_iterations 100 \
    -congestion_report_file [file join $report_dir congestion.rpt] -verbose
check_overflow [file join $report_dir congestion.rpt]
estimate_global_routes $report_dir
report_worst_slack -max -digits 1 > [file join $report_dir slack_before_repair.rpt]
report_tns -digits 1 >> [file join $report_dir slack_before_repair.rpt]
report_worst_slack -min -digits 1 >> [file join $report_dir slack_before_repair.rpt]
puts "flow: routed globally, setup slack [format %.1f [sta::worst_slack -max]] ps, hold slack [format %.1f [sta::worst_slack -min]] ps"

# Repair limits and timing on the global routes, then update the routes of the changed nets.
# Hold is repaired to a small margin for the estimate's error on short paths, ends that miss only.
set setup_margin 0
set hold_margin 2
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Size up near-critical drivers past the load delay aim and mend what their inputs cost, ahead
# of hold repair, which would otherwise see paths that the sizing then speeds up
repair_load_delay [file join $report_dir load_delay.rpt] load_buffer_route
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_fanout "the route stage's repair"

# The repairs' new drivers too, ahead of the routes' update
set row_end_moves [move_drivers_off_row_ends]
puts "flow: [llength $row_end_moves] large drivers of the repairs moved inside the outermost supply strap of their rows"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_repair.rpt]
check_overflow [file join $report_dir congestion_repair.rpt]

# Report the routed estimate at both corners
estimate_global_routes $report_dir
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > [file join $report_dir setup.rpt]
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > [file join $report_dir hold.rpt]
report_worst_slack -max -digits 1 > [file join $report_dir slack.rpt]
report_tns -digits 1 >> [file join $report_dir slack.rpt]
report_worst_slack -min -digits 1 >> [file join $report_dir slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir electrical.rpt]
report_cell_usage > [file join $report_dir cell_usage.rpt]
puts "flow: setup slack [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps, hold slack [format %.1f [sta::worst_slack -min]] ps"
puts "flow: [count_load_delay] drivers over the load delay bound on the routed estimate"

write_supply_report [file join $report_dir supply.rpt]
write_fanout_report [file join $report_dir fanout.rpt]
check_spares $spares
save_stage $stage
