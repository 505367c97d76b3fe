# Register clock power by clock source

# This OpenROAD session reads a routed layout at TT with its extraction and a
# per-pin activity, and writes one line for each register: its clock source,
# the feedback cell that holds it where it has one, and the power of both. A
# second pass leaves only the clock pins switching, so that a register's clock
# pin power can be told apart from its data power.
set setup_dir $env(FLOW_SETUP_DIR)
source [file join $setup_dir setup.tcl]

# Read the layout, the TT views and the extraction
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $libs(tt) $macro_libs(tt)] {
    read_liberty $lib
}
read_def $env(GATING_DEF)
read_spef $env(GATING_SPEF)

# Run the functional clocks with the test controls held off
set sdc_dir constraints
set clk_period 900.9
set hclk_period 2000.0
source [file join $sdc_dir clocks.sdc]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_propagated_clock [all_clocks]

# Annotate the activity: a simulation dump, or a Tcl file of per-pin settings
# that keeps its table in a namespace of its own
if {[info exists env(GATING_VCD)]} {
    read_vcd -scope $env(GATING_VCD_SCOPE) $env(GATING_VCD)
} else {
    namespace eval ::so {}
    source $env(GATING_ACTIVITY)
}

# Follow a clock pin back through buffers and inverters to a gate or a port
proc clock_source {pin} {
    set net [get_nets -quiet -of_objects $pin]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq ""} {
            return "-"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            return [get_full_name [get_ports -quiet -of_objects $net]]
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return [get_full_name $cell]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return "$master:[get_full_name $cell]"
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -quiet -of_objects $input]
    }
    return "-"
}

# Find the cell on the D input that reads the register's own output
proc feedback_cell {register} {
    set output [get_pins -quiet -of_objects $register -filter "direction == output"]
    set data [get_pins -quiet -of_objects $register -filter "name == D"]
    if {$output eq "" || $data eq ""} {
        return ""
    }
    set data_net [get_nets -quiet -of_objects $data]
    if {$data_net eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $data_net -filter "direction == output"]
    if {$driver eq ""} {
        return ""
    }
    set cell [get_cells -of_objects $driver]
    set output_net [get_full_name [get_nets -of_objects $output]]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net ne "" && [get_full_name $net] eq $output_net} {
            return [list $cell [get_property $input lib_pin_name]]
        }
    }
    return ""
}

proc power_fields {cell} {
    return [lrange [sta::instance_power $cell [sta::cmd_scene]] 0 3]
}

# Share out the power of a clock pin's driving buffer over the pins of its net
proc leaf_share {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$driver eq "" || [llength $loads] == 0} {
        return 0
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} {
        return 0
    }
    lassign [power_fields $cell] internal switching
    return [expr {($internal + $switching) / [llength $loads]}]
}

# Write the clock gates with their sinks, power and duty
set gate_table [open $env(GATING_GATES) w]
puts $gate_table "gate\tmaster\tsinks\tinternal_w\tswitching_w\tleakage_w\tleaf_share_w\tenable_w\tenable_duty\tclock_out_duty"
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set sinks [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    set clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set enable_power 0
    set enable_net [get_nets -quiet -of_objects $enable]
    if {$enable_net ne ""} {
        set enable_driver [get_pins -quiet -of_objects $enable_net -filter "direction == output"]
        set enable_loads [get_pins -quiet -of_objects $enable_net -filter "direction == input"]
        if {$enable_driver ne "" && [llength $enable_loads] == 1} {
            set enable_power [lindex [power_fields [get_cells -of_objects $enable_driver]] 3]
        }
    }
    puts $gate_table [join [list [get_full_name $gate] [get_property $gate ref_name] $sinks \
        {*}[lrange [power_fields $gate] 0 2] [leaf_share $clock] $enable_power \
        [lindex [get_property $enable activity] 1] [lindex [get_property $output activity] 1]] \t]
}
close $gate_table

# Write the registers and their feedback cells
set registers [all_registers -edge_triggered]
set table [open $env(GATING_TABLE) w]
puts $table "register\tmaster\tsource\tinternal_w\tswitching_w\tleakage_w\tleaf_share_w\tclock_internal_w\tfeedback\tfeedback_master\tfeedback_w\tfeedback_pin\tinput_activity"
set rows {}
foreach register $registers {
    if {[string match fakeregfile* [get_property $register ref_name]]} {
        continue
    }
    set clock_pin [lindex [get_pins -of_objects $register -filter "is_clock"] 0]
    if {$clock_pin eq ""} {
        continue
    }
    set feedback [feedback_cell $register]
    set fields [list [get_full_name $register] [get_property $register ref_name] [clock_source $clock_pin] \
        {*}[lrange [power_fields $register] 0 2] [leaf_share $clock_pin]]
    lappend rows [list $register $feedback $fields]
}
puts "clock gating: [llength $rows] registers read"

# Record each feedback cell's power and its input activities at the workload
set feedback_fields [dict create]
foreach row $rows {
    lassign $row register feedback fields
    if {$feedback eq ""} {
        dict set feedback_fields $register [list - - 0 - -]
        continue
    }
    lassign $feedback feedback feedback_pin
    set activities {}
    foreach input [get_pins -of_objects $feedback -filter "direction == input"] {
        set activity [get_property $input activity]
        lappend activities "[get_property $input lib_pin_name]=[format %.4g [lindex $activity 0]]/[format %.4f [lindex $activity 1]]"
    }
    dict set feedback_fields $register [list [get_full_name $feedback] [get_property $feedback ref_name] \
        [lindex [power_fields $feedback] 3] $feedback_pin [join $activities ,]]
}

# Leave only the clock pins switching and read the registers again
foreach row $rows {
    set register [lindex $row 0]
    foreach pin [get_pins -of_objects $register -filter "!is_clock"] {
        set_power_activity -pins $pin -activity 0 -duty 0
    }
}
foreach row $rows {
    lassign $row register feedback fields
    set clock_internal [lindex [power_fields $register] 0]
    puts $table [join [list {*}$fields $clock_internal {*}[dict get $feedback_fields $register]] \t]
}
close $table
puts "clock gating: wrote $env(GATING_TABLE)"
