# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
set stage 2_floorplan

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $env(SYNTH_NETLIST)
link_design $design
source [file join $setup_dir rc.tcl]
set_dont_use $dont_use
source [file join $flow_scripts scan_swap.tcl]

# Measure the scan netlist: flops count at the size of their scan twins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "flow: scan netlist %.1f um2 of cells, %.1f um2 of macros" $cell_area $macro_area]

# Frozen outline: a 1.2:1 core that held the frozen RTL's scan netlist (12,225.0 um2
# of cells, 9,925.0 um2 of macros and 232.9 um2 of taps every 25 um) at 63.07%
set margin 1.08
set core_width 206.658
set core_height 171.720
set tap_distance 25.0
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "flow: core %.3f x %.3f um, die %.3f x %.3f um (%.3f:1)" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $setup_dir tracks.tcl]

# Swap the flops for scan flops, then read the constraints on the new cells
swap_scan_flops
read_sdc $flow_sdc

source [file join $flow_scripts macros.tcl]
source [file join $flow_scripts pins.tcl]

# Cut rows at the macros and place taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join $flow_scripts pdn.tcl]
flow_hook floorplan

# Report the outline and the units
set taps 0
set tap_sum 0.0
set cell_sum 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $tap_cell} {
        incr taps
        set tap_sum [expr {$tap_sum + $area}]
    } elseif {![$master isBlock]} {
        set cell_sum [expr {$cell_sum + $area}]
    }
}
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open [file join $flow_dir $stage outline.rpt] w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cell_area_um2 %.1f" $cell_sum]
puts $report [format "tap_area_um2 %.1f" $tap_sum]
puts $report [format "taps %d" $taps]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_sum + $tap_sum + $macro_area) / $core_um2}]]
close $report
puts [format "flow: utilization %.2f%%" [expr {100.0 * ($cell_sum + $tap_sum + $macro_area) / $core_um2}]]

source [file join $flow_scripts units.tcl]
write_unit_report [file join $flow_dir $stage units.rpt]

save_stage $stage
