# Timing of the hand-off views

source $env(VIEW_SETUP)
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $libs($corner) $macro_libs($corner)] {
        read_liberty -corner $corner $lib
    }
}

# Read the final layout, or a netlist view
if {[info exists env(VIEW_DEF)]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $env(VIEW_DEF)
} else {
    read_verilog $env(VIEW_NETLIST)
    link_design $env(VIEW_TOP)
}

# Read the parasitics ahead of the constraints, as flow/views.tcl does when it writes the
# views' SDC: the project's own constraints then take their port budgets from the register
# nearest the mean extracted clock arrival of the built tree.
set ::clock_tree_built 1
foreach corner $corners {
    read_spef -corner $corner $env(VIEW_SPEF)
}
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Report the worst slack of each path group at each corner
foreach corner $corners {
    foreach side {max min} {
        puts "view_timing: begin $corner $side"
        report_checks -path_delay $side -scenes $corner -format slack_only -digits 3
        puts "view_timing: end"
    }
}
puts "view_timing: begin annotation"
report_parasitic_annotation -report_unannotated
puts "view_timing: end"
