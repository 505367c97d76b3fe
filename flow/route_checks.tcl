# Router checks

# Run the router's checker on the routed layout and return its violation count
proc count_route_violations {report} {
    detailed_route -check_only -output_drc $report -verbose 0
    set count 0
    if {[file exists $report]} {
        set handle [open $report]
        set count [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    return $count
}

# Count what the router's checker and the antenna check still find, and save the stage
proc finish_routed_stage {stage} {
    global flow_dir
    set report_dir [file join $flow_dir $stage]
    set violations [count_route_violations [file join $report_dir drc.rpt]]
    set antennas [check_antennas -report_file [file join $report_dir antenna.rpt]]
    puts "flow: router violations $violations, antenna violations $antennas"
    write_supply_report [file join $report_dir supply.rpt]
    save_stage $stage
}
