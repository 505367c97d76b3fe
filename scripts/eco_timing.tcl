# Timing through the ECO's changed nets

# One corner and one mode a session, as sign-off times them, on a layout's own extraction
source $env(FLOW_SETUP_DIR)/setup.tcl
set corner $env(TIMING_CORNER)
set mode $env(TIMING_MODE)
define_corners $corner
foreach lib [concat $libs($corner) $macro_libs($corner)] {
    read_liberty -corner $corner $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(TIMING_DEF)

# Read the parasitics ahead of the constraints, whose port budgets take their reference register
# from the extracted clock arrivals, as flow/views.tcl and sign-off read them
set ::clock_tree_built 1
read_spef -corner $corner $env(TIMING_SPEF)
read_sdc [file join $env(TIMING_CONSTRAINTS) $mode.sdc]
set_propagated_clock [all_clocks]

# Give an endpoint's worst slack, from any path or through the pins given
proc worst {endpoint check {through {}}} {
    set target [get_pins -quiet $endpoint]
    if {![llength $target]} {
        set target [get_ports -quiet $endpoint]
    }
    if {![llength $target]} {
        error "eco timing: no pin or port $endpoint"
    }
    set options [list -to $target -path_delay $check -sort_by_slack]
    if {[llength $through]} {
        lappend options -through $through
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        return -
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

set out [open $env(TIMING_OUT) w]
if {[info exists env(TIMING_NETS)]} {
    # List every endpoint that a path through a changed net reaches, with the net it passes
    set handle [open $env(TIMING_NETS)]
    set names [split [string trim [read $handle]] \n]
    close $handle
    set nets [get_nets $names]
    if {[llength $nets] != [llength $names]} {
        error "eco timing: [llength $names] changed nets listed, [llength $nets] found"
    }
    set changed_pins [dict create]
    foreach pin [get_pins -of_objects $nets] {
        dict set changed_pins [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]
    }
    puts $out "check\tendpoint\tslack\tendpoint_slack\tnet\tstartpoint"
    foreach check {max min} {
        # Read every path before the endpoints are timed again, since a new search frees the paths
        # found, and take each endpoint once, at its worst path over every path group
        set rows {}
        set seen [dict create]
        foreach path [find_timing_paths -through $nets -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
                -sort_by_slack] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[dict exists $seen $endpoint]} {
                continue
            }
            dict set seen $endpoint 1
            set net -
            foreach point [get_property $path points] {
                set pin [get_full_name [get_property $point pin]]
                if {[dict exists $changed_pins $pin]} {
                    set net [dict get $changed_pins $pin]
                    break
                }
            }
            lappend rows [list $endpoint [format %.1f [get_property $path slack]] \
                $net [get_full_name [get_property $path startpoint]]]
        }
        foreach row $rows {
            lassign $row endpoint slack net startpoint
            puts $out [join [list $check $endpoint $slack [worst $endpoint $check] $net $startpoint] \t]
        }
        puts "eco timing: $corner $mode $check, [llength $rows] endpoints through [llength $nets] nets"
    }
} else {
    # Give the worst slack of the endpoints listed
    set handle [open $env(TIMING_ENDPOINTS)]
    set endpoints [split [string trim [read $handle]] \n]
    close $handle
    puts $out "check\tendpoint\tslack"
    foreach entry $endpoints {
        lassign [split $entry \t] check endpoint
        puts $out [join [list $check $endpoint [worst $endpoint $check]] \t]
    }
    puts "eco timing: $corner $mode, [llength $endpoints] endpoints"
}
close $out
