# Netlist and constraints for integration

source [file join [file dirname [info script]] common.tcl]
set mode $env(VIEW_MODE)
set stage $env(VIEW_STAGE)
set views_dir $env(VIEWS_DIR)
set def [file join $flow_dir $stage $design.def]

# Read the mode's constraints on the built tree, after the SPEF view: the port budgets then
# count from the register nearest the mean extracted clock arrival. Read before any parasitics,
# the constraints chose that register on unloaded clock wires, where most registers tie; the
# release-1.1 layout's views then counted from a register 8.5 ps later than the one that the
# same constraints chose in the open timer. The session runs in the open timer, on the final
# DEF, for the same reason: on release 1.5's layout the router's timer chose a register whose
# arrival at SS lay 1.3 ps from that of the open timer's choice.
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def
source [file join $setup_dir rc.tcl]
foreach corner $corners {
    read_spef -corner $corner [file join $views_dir $design.spef]
}
read_sdc [file join [file dirname $flow_sdc] $mode.sdc]
set_propagated_clock [all_clocks]

# Write the netlist without fill, tap and decap cells
if {$mode eq "func"} {
    set physical [list $tap_cell]
    foreach flavour {R L SL} {
        foreach cell $fill_cells {
            lappend physical [regsub {_R$} $cell _$flavour]
        }
    }
    write_verilog -remove_cells $physical [file join $views_dir ${design}_logic.v]
    puts "flow: wrote the netlist without [llength $physical] physical-only cells"
}

# Write the constraints as the timer holds them, with every value resolved
set written [file join $env(VIEWS_WORK_DIR) ${design}_$mode.written.sdc]
write_sdc -no_timestamp -digits 6 $written
set handle [open $written]
set lines [split [string trimright [read $handle]] \n]
close $handle

# Name library cells without their corner's library, so that the file serves every
# corner, and keep each derate once
set body {}
set seen {}
set references {}
foreach line $lines {
    if {[string match "#*" $line] && ![llength $body]} {
        continue
    }
    regsub -all {get_lib_cells \{[^/\} ]+/([^\} ]+)\}} $line {get_lib_cells {*/\1}} line
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $seen $line]} {
            continue
        }
        dict set seen $line 1
    }
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
    lappend body $line
}
if {![dict size $references]} {
    error "flow: the $mode constraints give no port delay a reference pin"
}

# Say where the values come from
set def_hash [lindex [exec sha256sum $def] 0]
set corner_names [join [lmap corner $corners { string toupper $corner }] " and "]
set header [list "# $design constraints, mode $mode" \
    "#" \
    "# Written from constraints/$mode.sdc as it stood when the views were built, on the" \
    "# final layout of $flow_dir. The file sources nothing." \
    "#   DEF: $stage/$design.def, SHA-256 $def_hash" \
    "#" \
    "# Port delays count from the extracted clock arrival at the register that the constraints" \
    "# found nearest the mean arrival at $corner_names, so one file serves every corner:"]
dict for {clock pin} $references {
    lappend header "#   $clock: $pin"
}
lappend header ""
set handle [open [file join $views_dir ${design}_$mode.sdc] w]
puts $handle [join [concat $header $body] \n]
close $handle
puts "flow: wrote the $mode constraints, [llength $body] lines"
