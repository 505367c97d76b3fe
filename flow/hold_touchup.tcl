# Hold and limit touch-up of the routed ECO stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
set stage 7_eco
set report_dir [file join $flow_dir $stage]

# Time the ECO stage on its own extraction
set ::clock_tree_built 1
open_stage $stage [file join $report_dir $design.spef]
set_propagated_clock [all_clocks]
set spares [spare_inventory]
global_routing_setup

# List the hold endpoints that miss on the extraction
# The ECO repairs hold to 4 ps on the estimate of the nets that it reroutes. On release 1.8's
# layout an input port path that its power recovery had changed still ended 0.16 ps short on
# the extraction (trial t1), so each such endpoint gets a delay cell in front and its nets are
# routed again. An endpoint whose setup slack could not take the cell is left and reported.
set hold_cell [lindex $hold_cells 3]
set setup_reserve 60
set misses {}
with_output_to_variable hold_ends {report_checks -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -format end}
foreach line [split $hold_ends "\n"] {
    if {[regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?\S+\s+\S+\s+(-[\d.]+)} $line -> pin slack]} {
        lappend misses [list $pin $slack]
    }
}
# Count the pins over their slew or load limit on the extraction. The ECO mends these limits on
# the estimate of the nets that it reroutes; on trial t9 a delay cell of the clock tree stage whose
# two bank macro address pins the recovery had routed again read 322 ps against 320 ps.
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set limit_misses [regexp -all -line {\(VIOLATED\)} $limits]
if {[llength $misses] == 0 && $limit_misses == 0} {
    puts "flow: no hold endpoint or limit misses on the extraction, the ECO stage stands"
    exit
}

# Put a delay cell in front of each, where setup allows
remove_fillers
global_route -start_incremental
set touched_nets {}
set added 0
foreach miss $misses {
    lassign $miss pin slack
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup < $setup_reserve} {
        puts "flow: hold at $pin is $slack ps and its setup slack $setup ps, under the $setup_reserve ps that a delay cell needs, so it is left"
        continue
    }
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] \
        -buffer_name touchup_hold_$added -net_name touchup_hold_net_$added]
    foreach iterm [[[ord::get_db_block] findInst [get_full_name $buffer]] getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend touched_nets [$iterm getNet]
        }
    }
    puts "flow: hold at $pin was $slack ps, delay cell touchup_hold_$added put in front"
    incr added
}

# Mend the slew and load limits on the extraction, and route the nets of the new buffers again
set repaired 0
if {$limit_misses > 0} {
    set cells_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells_before [$inst getName] 1
    }
    repair_design
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $cells_before [$inst getName]]} {
            continue
        }
        incr repaired
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                lappend touched_nets [$iterm getNet]
            }
        }
    }
    puts "flow: $limit_misses pins over their slew or load limit, $repaired buffers added"
}
if {$added == 0 && $repaired == 0} {
    puts "flow: no delay cell or buffer could be placed, the ECO stage stands"
    exit
}
set touched_nets [lsort -unique $touched_nets]
detailed_placement
check_placement -verbose

# Route the nets of the new cells again, every other wire held
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
fill_rows
global_route -end_incremental -congestion_report_file [file join $report_dir touchup_congestion.rpt]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 {*}$detailed_route_options \
    -output_drc [file join $report_dir touchup_drc.rpt] -verbose 1
flow_hook eco
puts "flow: $added delay cells and $repaired buffers added, [llength $touched_nets] nets routed again"

# Check and save the touched layout
check_spares $spares
source [file join $flow_scripts route_checks.tcl]
finish_routed_stage $stage
