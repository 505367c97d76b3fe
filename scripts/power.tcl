# Power of a layout under an activity

# Refuse a missing input
foreach name {POWER_DEF POWER_SPEF POWER_SDC POWER_DUMP} {
    if {![file isfile $env($name)]} {
        error "power: no file $env($name) ($name)"
    }
}
source $env(FLOW_SETUP_DIR)/setup.tcl

# Read the typical libraries
foreach lib [concat $libs(tt) $macro_libs(tt)] {
    read_liberty $lib
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(POWER_DEF)
puts "power: layout $env(POWER_DEF)"

# Read the flow's extraction ahead of the constraints, which count port budgets from the built tree
set ::clock_tree_built 1
read_spef $env(POWER_SPEF)
puts "power: parasitics $env(POWER_SPEF)"
read_sdc $env(POWER_SDC)
set_propagated_clock [all_clocks]
puts "power: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Annotate the activity
read_vcd -scope $env(POWER_SCOPE) $env(POWER_DUMP)
puts "power: begin annotation"
report_activity_annotation
puts "power: end annotation"

# Count the clock pins that take the clock's own activity and those that the dump sets.
# Pins behind a clock gate take the dump's, so a closed gate shows as a pin that never toggles.
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */GCLK]] {
    set activity [get_property $pin activity]
    set kind [expr {[string match */GCLK [get_full_name $pin]] ? "gate" : "register"}]
    set state [expr {[lindex $activity 0] > 0 ? "toggling" : "still"}]
    incr clock_pins($kind,[lindex $activity 2],$state)
}
foreach key [lsort [array names clock_pins]] {
    puts "power: clock pins [split $key ,] $clock_pins($key)"
}

# Report power by group, then the register-file macros one by one
puts "power: begin groups"
report_power -digits 6
puts "power: end groups"
set macros [get_cells -filter "ref_name =~ fakeregfile_*"]
foreach macro $macros {
    incr macro_count([get_property $macro ref_name])
}
foreach master [lsort [array names macro_count]] {
    puts "power: macro master $master $macro_count($master)"
}
puts "power: begin macros [llength $macros]"
report_power -instances $macros -digits 6
puts "power: end macros"
