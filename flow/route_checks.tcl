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
