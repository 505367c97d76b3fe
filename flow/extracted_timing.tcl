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
report_worst_slack -max -digits 1 > [file join $report_dir slack.rpt]
report_tns -digits 1 >> [file join $report_dir slack.rpt]
report_worst_slack -min -digits 1 >> [file join $report_dir slack.rpt]
report_tns -min -digits 1 >> [file join $report_dir slack.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir electrical.rpt]
report_cell_usage > [file join $report_dir cell_usage.rpt]
puts "flow: extracted setup slack [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps,\
    hold slack [format %.1f [sta::worst_slack -min]] ps"
