# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join [file dirname [info script]] spares.tcl]
set stage 4_cts
open_stage 3_place
set report_dir [file join $flow_dir $stage]

# Upper levels of the tree run on M6 and M7 at twice the spacing. The width tables of M5 to M7
# allow no double width (M6 and M7 take 32, 160, 288 nm and up), and the router draws a rule
# with an unlisted width at the least width and without its spacing, so the rule keeps the width.
create_ndr -name clock_trunk -width {M1:M7 *1} -spacing {M1:M4 *1 M5:M7 *2}
set_routing_layers -signal M2-M7 -clock M6-M7
set_cts_config -buf_list $clock_cells -apply_ndr half

# Build the core and fabric trees, bounding skew so that it is not spent on timing
set skew_limit 50
clock_tree_synthesis -buf_list $clock_cells -max_skew $skew_limit -apply_ndr half

# Clock the bank macros 40 ps ahead of the latest register, inside the 60 ps skew limit
# The skew check takes the macros' early arrival, about 15 ps below the late arrival that the
# lift aims at, and with 45 ps release 1.8's tree measured 60.4 ps extracted at SS (run ci26).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_names [lmap cell [macro_cells] {get_full_name $cell}]
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set macro_lead 40
lift_macro_clocks [expr {[tcl::mathfunc::max {*}$arrivals] - $macro_lead}] \
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Put the levels that the tree builder ruled onto the trunk rule
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "flow: $trunk_nets clock nets on the trunk rule"
flow_hook cts
set_propagated_clock [all_clocks]

# Count port budgets from the built tree from here on
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Keep the placement's fan-out limit in the repairs below. It is set only once the tree is
# built, so that the tree builder clusters the registers as before.
hold_fanout_limit

# Leave the macro inputs' hold margin to the routed stages. The placement estimate reads their
# hold 9.4 ps below the final extraction (median, release 1.4), more than the margin itself.
set_clock_uncertainty -hold 8 [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile_*"] \
    -filter "name == rclk || name == wclk"]

# Repair to the clock tree stage's margin, then hold at the fast corner. Hold repair keeps
# the same setup margin, since a hold buffer at the root of a wide fan-out (the write mask
# into the bank macros) otherwise took it down to 38.5 ps.
set setup_margin [expr {0.05 * 900.9}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0 -setup_margin $setup_margin {*}$hold_repair_options
repair_fanout "the clock tree stage's repair"
detailed_placement

# Put the spare cells on free sites among each region's registers once the tree is built and
# repaired, and clock the spare flops from the tree near them. Made during placement, the spares moved
# their neighbours, and their flops made the tree builder cluster every sink anew: spares-1 ended
# with 3,504 hold cells and spares-2 with 3,766, 1,991 of them from this stage, against 2,119
# and 1,077 on the same netlist without spares.
place_spare_cells [file join $report_dir spares.rpt]
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [file join $report_dir setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > [file join $report_dir hold.rpt]
report_worst_slack -max -digits 1 > [file join $report_dir slack.rpt]
report_tns -digits 1 >> [file join $report_dir slack.rpt]
report_worst_slack -min -digits 1 >> [file join $report_dir slack.rpt]
report_clock_skew -digits 1 > [file join $report_dir skew.rpt]
report_clock_latency -digits 1 >> [file join $report_dir skew.rpt]
report_cell_usage > [file join $report_dir cell_usage.rpt]
puts "flow: setup slack [format %.1f [sta::worst_slack -max]] ps, hold slack [format %.1f [sta::worst_slack -min]] ps"
write_supply_report [file join $report_dir supply.rpt]
write_fanout_report [file join $report_dir fanout.rpt]
save_stage $stage
