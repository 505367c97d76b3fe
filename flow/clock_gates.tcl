# Clock gates beside their registers

# Find the cells that a clock net reaches, through buffers and inverters
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set outputs [lmap it [$inst getITerms] {expr {[$it isOutputSignal] && [$it getNet] ne "NULL" ? $it : [continue]}}]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && [llength $outputs] == 1} {
            lappend sinks {*}[clock_sinks [[lindex $outputs 0] getNet]]
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

# Find the centre of an instance, in database units
proc instance_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Move every clock gate to the centroid of the cells that it clocks, snapped to the rows, and
# return each gate with its sink count, its place before the move and the centroid. The placer
# sets a gate between its enable logic and its registers, and the tree builder would then start
# the gated subtree there. The stage's next detailed placement legalizes the gates with the rest.
proc place_clock_gates {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} {
            error "flow: clock gate [$inst getName] drives nothing"
        }

        # Find the centroid of the gate's sinks
        set sinks [clock_sinks [$output getNet]]
        set sum_x 0.0
        set sum_y 0.0
        foreach sink $sinks {
            lassign [instance_centre $sink] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $sinks]
        if {$count == 0} {
            continue
        }
        set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

        # Put the gate's centre there, on a site of the nearest row
        set master [$inst getMaster]
        set x [expr {[lindex $centroid 0] - [$master getWidth] / 2.0 - [$core xMin]}]
        set y [expr {[lindex $centroid 1] - [$master getHeight] / 2.0 - [$core yMin]}]
        set x [expr {[$core xMin] + min(max(round($x / $site_width), 0), ([$core dx] - [$master getWidth]) / $site_width) * $site_width}]
        set y [expr {[$core yMin] + min(max(round($y / $row_height), 0), [$core dy] / $row_height - 1) * $row_height}]
        lappend gates [list $inst $count [instance_centre $inst] $centroid]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    return $gates
}

# Report each gate that place_clock_gates moved, as legalized: its sinks, how far it moved and
# how far it ended from its sinks' centroid, in um along x and y
proc write_clock_gate_report {gates report} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set handle [open $report w]
    puts $handle [format "%-50s %6s %9s %9s %9s %9s %9s %9s" gate sinks from_x from_y to_x to_y moved_um off_um]
    set moves {}
    set offsets {}
    set sink_total 0
    foreach gate [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
        lassign $gate inst count from centroid
        lassign $from from_x from_y
        lassign $centroid centre_x centre_y
        lassign [instance_centre $inst] to_x to_y
        set moved [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
        set off [expr {(abs($to_x - $centre_x) + abs($to_y - $centre_y)) / $dbu}]
        lappend moves $moved
        lappend offsets $off
        incr sink_total $count
        puts $handle [format "%-50s %6d %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" [string map {\\ ""} [$inst getName]] $count \
            [expr {$from_x / $dbu}] [expr {$from_y / $dbu}] [expr {$to_x / $dbu}] [expr {$to_y / $dbu}] $moved $off]
    }
    close $handle
    if {[llength $moves] == 0} {
        puts "flow: no clock gates to place"
        return
    }
    set moves [lsort -real $moves]
    set offsets [lsort -real $offsets]
    set middle [expr {[llength $moves] / 2}]
    puts [format "flow: %d clock gates placed at the centroids of their %d sinks, moved %.1f um at the median and %.1f um at most,\
        ending %.1f um from the centroid at the median and %.1f um at most" [llength $moves] $sink_total \
        [lindex $moves $middle] [lindex $moves end] [lindex $offsets $middle] [lindex $offsets end]]
}
