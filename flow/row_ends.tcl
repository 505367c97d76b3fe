# Large drivers off the row ends beyond the supply straps
#
# The M1 and M2 rails of a row reach the grid only through the vias under the M5 straps, which
# stand 5.4 um apart. Beside a macro's halo the last strap of a row can fall inside the halo, so
# the last 4.9 to 5.4 um of the row hang from one via, and a large driver there sets the static
# drop of the whole stretch (runs/ir_drop.rst). On release 1.9's first record run a BUFx12 repair
# buffer and a BUFx16f clock buffer on one such stretch beside slice 8's west bank macro drew
# 60 uW and read 2.00% on VDD and 2.10% on VSS, over the 2% limit, where no other stretch read
# more than 1.64%. The route stage moves every such driver whose middle stands beyond the row's
# outermost strap to the nearest free place inside it, in its row or two rows up or down, before
# its global routes and again after its repairs.

# Buffers and inverters from x6 up: at the worst row ends of that run such cells drew 16 to 40 uW
# on the workload, the INVx4 and INVx5 repair inverters 11 to 12 uW
set row_end_driver_pattern {^(BUF|INV)x(6|8|10|11|12|13|16|24)}

# Centres of the VDD straps on M5
proc supply_strap_columns {} {
    set columns {}
    set net [[ord::get_db_block] findNet VDD]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            if {[$box getDY] > [$box getDX]} {
                lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    return [lsort -integer -unique $columns]
}

# Each row's span, site width, orientation and the straps inside it, by the row's lower edge
proc row_spans {columns} {
    set spans [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set inside {}
        foreach column $columns {
            if {$column > $x0 && $column < $x1} {
                lappend inside $column
            }
        }
        dict lappend spans [$box yMin] [list $x0 $x1 [[$row getSite] getWidth] $inside [$row getOrient]]
    }
    return $spans
}

# The span of the row that holds a place, or nothing
proc span_of {spans x y} {
    if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
            if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
                return $span
            }
        }
    }
    return {}
}

# Whether a cell's middle stands beyond the outermost strap of its row
proc beyond_straps {span x width} {
    set inside [lindex $span 3]
    if {[llength $inside] == 0} {
        return 0
    }
    set middle [expr {$x + $width / 2}]
    expr {$middle < [lindex $inside 0] || $middle > [lindex $inside end]}
}

# Occupied stretches of every row, by the row's lower edge
proc row_occupancy {} {
    set taken [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $taken
}

# The free place for a cell of this width in a row span, between two straps, nearest to x
proc free_place {taken y span width low high x} {
    lassign $span x0 x1 step
    set stretches [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set best {}
    set from $x0
    foreach stretch [concat $stretches [list [list $x1 $x1]]] {
        lassign $stretch start end
        # The free gap from..start, clipped to the window low..high for the cell's extent
        set gap_from [expr {max($from, $low)}]
        set gap_to [expr {min($start, $high)}]
        set first [expr {$x0 + (($gap_from - $x0 + $step - 1) / $step) * $step}]
        set last [expr {$x0 + (($gap_to - $width - $x0) / $step) * $step}]
        if {$first <= $last} {
            set place [expr {min(max($x, $first), $last)}]
            set place [expr {$x0 + (($place - $x0) / $step) * $step}]
            if {$best eq "" || abs($place - $x) < abs($best - $x)} {
                set best $place
            }
        }
        set from [expr {max($from, $end)}]
    }
    return $best
}

# Move every large driver whose middle stands beyond the outermost strap of its row to the nearest
# free place inside the straps, in its row or the two rows on either side. Returns the moved cells.
proc move_drivers_off_row_ends {} {
    global row_end_driver_pattern
    set block [ord::get_db_block]
    set columns [supply_strap_columns]
    if {[llength $columns] < 2} {
        error "flow: found [llength $columns] M5 supply straps"
    }
    set spans [row_spans $columns]
    set taken [row_occupancy]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set moved {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp $row_end_driver_pattern [$master getName]] || [$inst isDoNotTouch]
                || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [$inst getLocation] x y
        set width [$master getWidth]
        set span [span_of $spans $x $y]
        if {$span eq "" || ![beyond_straps $span $x $width]} {
            continue
        }
        set best {}
        foreach shift {0 1 -1 2 -2} {
            set row_y [expr {$y + $shift * $height}]
            set row_span [span_of $spans $x $row_y]
            if {$row_span eq "" || [llength [lindex $row_span 3]] == 0} {
                continue
            }
            set inside [lindex $row_span 3]
            # The cell's middle between the row's outermost straps
            set low [expr {[lindex $inside 0] - $width / 2}]
            set high [expr {[lindex $inside end] + $width - $width / 2}]
            set place [free_place $taken $row_y $row_span $width $low $high $x]
            if {$place eq ""} {
                continue
            }
            set cost [expr {abs($place - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $place $row_y [lindex $row_span 4]]
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign $best - place row_y orient
        set box [$inst getBBox]
        set own [list [$box xMin] [$box xMax]]
        set stretches [dict get $taken $y]
        set index [lsearch -exact $stretches $own]
        dict set taken $y [lreplace $stretches $index $index]
        $inst setOrient $orient
        $inst setLocation $place $row_y
        dict lappend taken $row_y [list $place [expr {$place + $width}]]
        lappend moved [$inst getName]
    }
    return $moved
}

# After legalization, the moved drivers whose middle stands beyond the outermost strap again
proc drivers_left_on_row_ends {names} {
    set block [ord::get_db_block]
    set spans [row_spans [supply_strap_columns]]
    set left {}
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set span [span_of $spans $x $y]
        if {$span ne "" && [beyond_straps $span $x [[$inst getMaster] getWidth]]} {
            lappend left $name
        }
    }
    return $left
}

# Every large driver whose middle stands beyond the outermost strap of its row
proc drivers_on_row_ends {} {
    global row_end_driver_pattern
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $row_end_driver_pattern [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend names [$inst getName]
        }
    }
    return [drivers_left_on_row_ends $names]
}
