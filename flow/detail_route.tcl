# Detailed routing stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] spares.tcl]
set stage 6_droute
set report_dir [file join $flow_dir $stage]

set ::clock_tree_built 1
open_stage 5_route
set spares [spare_inventory]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7

# Fill every row ahead of routing, so that the router sees the decap cells' metal
fill_rows
check_placement -verbose

# Route in detail; a run that stops converging ends at the time limit with its violations listed
set route_limit 5400
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 {*}$detailed_route_options \
    -droute_time_limit $route_limit \
    -output_drc [file join $report_dir route_drc.rpt] -verbose 1
flow_hook droute

# Check and save the routed layout
write_fanout_report [file join $report_dir fanout.rpt]
check_spares $spares
source [file join $flow_scripts route_checks.tcl]
finish_routed_stage $stage
