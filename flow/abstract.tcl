# Block views for integration

# Each corner's timing view is written in a session of its own, since with several
# corners loaded the fast view takes the slow corner's clock-to-output delays
source [file join [file dirname [info script]] common.tcl]
if {[llength $corners] != 1} {
    error "flow: the views need one corner a session, not $corners"
}
set corner [lindex $corners 0]
set folder $env(VIEWS_DIR)

# Read the final layout with the SPEF view
read_db [file join $flow_dir $env(VIEW_STAGE) $design.odb]
read_sdc [file join [file dirname $flow_sdc] abstract.sdc]
source [file join $setup_dir rc.tcl]
read_spef -corner $corner [file join $folder $design.spef]
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${design}_$corner [file join $folder ${design}_$corner.lib]
puts "flow: wrote the $corner timing view"

# The LEF abstract is the same at every corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
    puts "flow: wrote the LEF abstract"
}
