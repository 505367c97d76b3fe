# Extracted timing

# Time a routed stage at every corner of the session on its extraction and write the stage's reports
source [file join [file dirname [info script]] common.tcl]
set stage $env(TIMING_STAGE)
set report_dir [file join $flow_dir $stage]

set ::clock_tree_built 1
open_stage $stage [file join $report_dir $design.spef]
set_propagated_clock [all_clocks]

report_checks -path_delay max -corner ss -group_path_count 20 -format full_clock_expanded > [file join $report_dir setup.rpt]
report_checks -path_delay min -corner ff -group_path_count 20 -format full_clock_expanded > [file join $report_dir hold.rpt]
foreach corner $corners {
    report_checks -path_delay min_max -corner $corner -group_path_count 5 -format end > [file join $report_dir ends_$corner.rpt]
}

# Report hold at the macro inputs at each corner. The constraints give them one margin for
# every corner, the one that FF needs, so SS's larger one is read here (doc/flow.rst).
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] \
    -filter "direction == input && name != rclk && name != wclk"]
set macro_report [file join $report_dir macro_hold.rpt]
file delete $macro_report
foreach corner $corners {
    report_checks -path_delay min -corner $corner -to $macro_inputs -group_path_count 10 \
        -endpoint_path_count 1 -format end >> $macro_report
    set macro_paths [find_timing_paths -path_delay min -corner $corner -to $macro_inputs]
    puts "flow: hold at the macro inputs at $corner [format %.1f [get_property $macro_paths slack]] ps"
}

report_worst_slack -max -digits 1 > [file join $report_dir slack.rpt]
report_tns -digits 1 >> [file join $report_dir slack.rpt]
report_worst_slack -min -digits 1 >> [file join $report_dir slack.rpt]
report_tns -min -digits 1 >> [file join $report_dir slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir electrical.rpt]
report_cell_usage > [file join $report_dir cell_usage.rpt]
puts "flow: extracted setup slack [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps,\
    hold slack [format %.1f [sta::worst_slack -min]] ps"
