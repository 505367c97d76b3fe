# Placement stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] load_delay.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
set stage 3_place
open_stage 2_floorplan
source [file join $flow_scripts scan_stitch.tcl]

# Keep fan-out low enough that the scan enable and other wide nets get buffer trees
hold_fanout_limit
set place_density 0.62
set setup_margin [expr {0.10 * 900.9}]

# Place roughly, then thread the scan chains by location
global_placement -density $place_density
stitch_scan_chains [file join $flow_dir $stage scan.rpt]

# Buffer every input and output port that switches
# buffer_ports skips test_mode, which is under case analysis here but changes
# between functional and test operation, so it is buffered by hand. Timing-driven
# placement takes out a buffer put in by hand, so that one is kept dont_touch.
set port_buffer BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_dont_touch [insert_buffer -net test_mode -buffer_cell $port_buffer \
    -buffer_name test_mode_buffer -net_name test_mode_buffered]

# Place again with timing
global_placement -incremental -timing_driven -density $place_density

# Put each clock gate among its registers, so that the gated subtree starts where its sinks are
set clock_gates [place_clock_gates]

# Repair wires and timing
estimate_parasitics -placement
repair_design
flow_hook place_repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
repair_load_delay [file join $flow_dir $stage load_delay.rpt] load_buffer_place
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
check_placement -verbose
write_clock_gate_report $clock_gates [file join $flow_dir $stage clock_gates.rpt]

# Report the placed timing at the slow corner
estimate_parasitics -placement
set report_dir [file join $flow_dir $stage]
report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > [file join $report_dir setup.rpt]
report_checks -path_delay min -corner ff -group_path_count 20 > [file join $report_dir hold.rpt]
report_worst_slack -max -digits 1 > [file join $report_dir slack.rpt]
report_tns -digits 1 >> [file join $report_dir slack.rpt]
report_worst_slack -min -digits 1 >> [file join $report_dir slack.rpt]
check_setup -verbose > [file join $report_dir check_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir electrical.rpt]
report_cell_usage > [file join $report_dir cell_usage.rpt]
puts "flow: setup slack [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"

source [file join $flow_scripts units.tcl]
write_unit_report [file join $report_dir units.rpt]
write_fanout_report [file join $report_dir fanout.rpt]
write_supply_report [file join $report_dir supply.rpt]
save_stage $stage
