# Session of the correlation scripts

# Sourced by correlation.tcl and correlation_paths.tcl, which name themselves in `script`. Run in the
# router with FLOW_CORNERS=ss, the stage whose global routes give the estimate in CORRELATION_STAGE,
# the extraction in CORRELATION_SPEF (which only the sensitivity script may leave empty) and a folder of your own in CORRELATION_OUT; CORRELATION_RC may
# name an RC table to use in place of the flow's own, CORRELATION_CLOCK_RC and CORRELATION_TRUNK_RC
# those of the clock nets, and CORRELATION_PATHS the number of paths.
# Opens the stage with the flow's constraints and table, and routes it again with the route stage's
# own settings where the database kept no guides.
source [file join [file dirname [info script]] .. flow common.tcl]
if {$corners ne "ss"} {
    error "$script: run with FLOW_CORNERS=ss, not '$corners'"
}
set stage $env(CORRELATION_STAGE)
set spef $env(CORRELATION_SPEF)
set out_dir $env(CORRELATION_OUT)
set path_count 200
if {[info exists env(CORRELATION_PATHS)]} {
    set path_count $env(CORRELATION_PATHS)
}
file mkdir $out_dir
if {$spef eq "" && $script ne "sensitivity"} {
    error "$script: no extraction given"
} elseif {$spef ne "" && ![file exists $spef]} {
    error "$script: no extraction at $spef"
}

set ::clock_tree_built 1
if {[info exists env(CORRELATION_RC)] && $env(CORRELATION_RC) ne ""} {
    set rc_table $env(CORRELATION_RC)
}
if {[info exists env(CORRELATION_CLOCK_RC)] && $env(CORRELATION_CLOCK_RC) ne ""} {
    set clock_rc_table $env(CORRELATION_CLOCK_RC)
}
if {[info exists env(CORRELATION_TRUNK_RC)] && $env(CORRELATION_TRUNK_RC) ne ""} {
    set trunk_rc_table $env(CORRELATION_TRUNK_RC)
}
open_stage $stage
set_propagated_clock [all_clocks]
puts "$script: RC table $rc_table, clock nets $clock_rc_table, trunk nets $trunk_rc_table"

# Count the nets whose global route guides the database holds
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
puts "$script: $guided nets of $stage have route guides"

# Route again with the route stage's own settings where the database kept no guides
if {$guided == 0} {
    set report_dir $out_dir
    set handle [open [file join $flow_scripts route.tcl]]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set replayed 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^global_route } $line] && !$replayed} {
            global_routing_setup
            puts "$script: $line"
            eval $line
            set replayed 1
        }
    }
    if {!$replayed} {
        error "$script: found no global_route command in [file join $flow_scripts route.tcl]"
    }
}
