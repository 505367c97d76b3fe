# Revision layout checks

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fanout.tcl]
source [file join $flow_scripts route_checks.tcl]
source [file join $flow_scripts eco_route_hooks.tcl]
set stage $env(ECO_STAGE)
set report_dir [file join $flow_dir $stage]

# Take the dont_touch marks of the edited database, since the spliced DEF carries none
read_db $env(ECO_EDIT_ODB)
set block [ord::get_db_block]
set held_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
odb::dbChip_destroy [[ord::get_db] getChip]

# Read the spliced layout and mark the same cells and nets
read_def $env(ECO_ROUTE_SPLICED)
set block [ord::get_db_block]
foreach name $held_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 1
}
puts "flow: [llength $held_cells] cells and [llength $held_nets] nets marked dont_touch again"

# Check the wiring by metal, by the router's rules and by the antenna rules
set faults [count_wiring_faults]
set violations [count_route_violations [file join $report_dir drc.rpt]]
set antennas [check_antennas -report_file [file join $report_dir antenna.rpt]]
set over [write_fanout_report [file join $report_dir fanout.rpt]]
puts "flow: wiring faults $faults, router violations $violations, antenna violations $antennas, data nets over the fan-out limit $over"

# Save the revision, then stop on any fault so that make fails with the layout at hand
write_supply_report [file join $report_dir supply.rpt]
save_stage $stage
if {$faults || $violations || $antennas || $over} {
    error "flow: the revision's routing has faults"
}
