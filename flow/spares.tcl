# Spare cells

# Cells of one planned change, with their count
set spare_change_cells {
    INVx1_ASAP7_75t_R 2
    NAND2xp5_ASAP7_75t_R 1
    NAND3x1_ASAP7_75t_R 1
    NAND4xp25_ASAP7_75t_R 4
    NOR2xp67_ASAP7_75t_R 1
    NOR3x1_ASAP7_75t_R 1
    NOR4xp25_ASAP7_75t_R 1
    AOI21xp5_ASAP7_75t_R 1
    AOI22xp5_ASAP7_75t_R 1
    OAI21xp5_ASAP7_75t_R 1
    OAI22xp5_ASAP7_75t_R 1
    XOR2xp5_ASAP7_75t_R 1
    XNOR2xp5_ASAP7_75t_R 1
    BUFx4f_ASAP7_75t_R 1
    HB1xp67_ASAP7_75t_R 1
    TIEHIx1_ASAP7_75t_R 1
    TIELOx1_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops_per_change 2
set spare_changes_per_cluster 2

# Regions by the units whose registers and macros they serve, and the clocks of their flops.
# The bank-to-lane crossbar is u_drain.u_xbar and belongs to the core, so the core comes ahead of
# the drain. Registers of a core-clock region within reach of an earlier region's cluster are
# served by it, so the core, which lies between the others, is covered first.
set spare_regions {
    core  {u_xbar_l2b g_slice u_drain.u_xbar}  {clk}
    west  {u_ingress}                          {clk}
    east  {u_drain}                            {clk}
    south {u_regs u_cdc u_resets}              {hclk clk}
}

# The ECO mapping takes a spare within 45 um of its loads. The clusters are chosen to cover every
# register within 40 um of their centre, and the rest holds the cluster's own spread over free sites.
set spare_distance 45.0
set spare_cover 40.0
set spare_bin 4.0

# Clock buffer in front of the spare flops
set spare_clock_buffer BUFx4_ASAP7_75t_R

# Keep the macros' placement halo free, as the floorplan does
set spare_halo 1.08

# Keep cluster centres 10 um from every macro, out of the bank slices' logic columns, which are
# 18 um wide and carry every macro pin. On spares-3 the power recovery's reroutes overflowed a
# gcell at a bank macro's pin edge 6 um from a cluster in such a column. Keep them as far inside
# the core's edges, which carry the ports' buffers and wires: on spares-6 the west clusters lay
# along the edge on the 112 um wire from in_data[95]'s buffer to its register, which ended 1.0 ps
# short of hold.
set spare_clearance 10.0

# Inputs of the spares are tied low, at most 24 pins to a tie cell, as every data net is held
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_pins 24

# Find the spare region of an instance name, or none
proc spare_region_of {name} {
    global spare_regions
    set name [string map {\\ ""} $name]
    foreach {region units -} $spare_regions {
        foreach unit $units {
            if {[regexp "^[string map {. \\.} $unit](\\\[\\d+\\\])?\\." $name]} {
                return $region
            }
        }
    }
    return ""
}

# Collect the centres of each region's registers and macros, in database units
proc spare_region_points {} {
    set points [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            continue
        }
        set region [spare_region_of [$inst getName]]
        if {$region eq ""} {
            continue
        }
        set box [$inst getBBox]
        dict lappend points $region [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# Find the distance from a point to the nearest centre
proc spare_nearest {x y centres} {
    set best 1e30
    foreach centre $centres {
        lassign $centre cx cy
        set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
    }
    return $best
}

# Choose cluster centres that bring every point within the cover radius. Points are gathered in
# bins, each bin standing at the mean of its points, and of the bins clear of the macros and the
# core's edges the one that covers most of the points left is taken each time. A point that
# neither the bins' rounding nor the clearance lets them reach gets a centre of its own, which
# keeps the edges' clearance.
proc spare_centres {points cover bin macros clearance {existing {}}} {
    set bins [dict create]
    foreach point $points {
        lassign $point x y
        if {[spare_nearest $x $y $existing] <= $cover} {
            continue
        }
        set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
        if {[dict exists $bins $key]} {
            lassign [dict get $bins $key] count sum_x sum_y
        } else {
            lassign {0 0 0} count sum_x sum_y
        }
        dict set bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
    set means [dict create]
    dict for {key value} $bins {
        lassign $value count sum_x sum_y
        dict set means $key [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    # Cover the bins greedily, most points first
    set reach [expr {int(ceil($cover / $bin)) + 1}]
    set left $means
    set centres {}
    while {[dict size $left] > 0} {
        set best {}
        set best_count -1
        dict for {key value} $means {
            lassign $key kx ky
            lassign $value - cx cy
            if {![spare_clear $cx $cy $macros $clearance]} {
                continue
            }
            set count 0
            for {set dx -$reach} {$dx <= $reach} {incr dx} {
                for {set dy [expr {abs($dx) - $reach}]} {$dy <= $reach - abs($dx)} {incr dy} {
                    set other [list [expr {$kx + $dx}] [expr {$ky + $dy}]]
                    if {[dict exists $left $other]} {
                        lassign [dict get $left $other] n ox oy
                        if {abs($ox - $cx) + abs($oy - $cy) <= $cover} {
                            incr count $n
                        }
                    }
                }
            }
            if {$count > $best_count} {
                set best_count $count
                set best [list $cx $cy]
            }
        }
        if {$best_count <= 0} {
            break
        }
        lappend centres $best
        lassign $best cx cy
        dict for {key value} $left {
            lassign $value - ox oy
            if {abs($ox - $cx) + abs($oy - $cy) <= $cover} {
                dict unset left $key
            }
        }
    }

    # Give each point that is still out of reach a centre of its own, moved inside the core's edges
    set core [[ord::get_db_block] getCoreArea]
    foreach point $points {
        lassign $point x y
        if {[spare_nearest $x $y [concat $existing $centres]] > $cover} {
            lappend centres [list [expr {min(max($x, [$core xMin] + $clearance), [$core xMax] - $clearance)}] \
                [expr {min(max($y, [$core yMin] + $clearance), [$core yMax] - $clearance)}]]
        }
    }
    return $centres
}

# Check that a point lies a given distance clear of every macro and inside the core's edges
proc spare_clear {x y macros clearance} {
    set core [[ord::get_db_block] getCoreArea]
    if {$x < [$core xMin] + $clearance || $x > [$core xMax] - $clearance
            || $y < [$core yMin] + $clearance || $y > [$core yMax] - $clearance} {
        return 0
    }
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
            return 0
        }
    }
    return 1
}

# Make one spare instance, unplaced
proc spare_instance {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# Map the free stretches of every row, by its index from the core's bottom edge, in database
# units. The macros cut the rows into segments, and keep their halo free.
proc spare_free_rows {halo} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set count [expr {[$core dy] / $height}]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        set first [expr {max(0, ([$box yMin] - $margin - [$core yMin]) / $height)}]
        set last [expr {min($count - 1, ([$box yMax] + $margin - [$core yMin] - 1) / $height)}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend taken $index [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
    }
    set free [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set index [expr {($y - [$core yMin]) / $height}]
        set end [expr {$x + [$row getSiteCount] * [[$row getSite] getWidth]}]
        set stretches [expr {[dict exists $free $index] ? [dict get $free $index] : {}}]
        set spans [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
        foreach span $spans {
            lassign $span from to
            if {$from >= $end} {
                break
            }
            if {$from > $x} {
                lappend stretches [list $x $from]
            }
            set x [expr {max($x, $to)}]
        }
        if {$x < $end} {
            lappend stretches [list $x $end]
        }
        dict set free $index $stretches
        dict set free orient,$index [$row getOrient]
    }
    return $free
}

# Put an instance on the free sites nearest a point, taking them from the map
proc spare_place_near {inst cx cy free_name} {
    upvar $free_name free
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set height [$site getHeight]
    set count [expr {[$core dy] / $height}]
    set width [[$inst getMaster] getWidth]
    set centre_row [expr {int(($cy - [$core yMin]) / $height)}]
    for {set reach 8} {$reach <= 256} {set reach [expr {2 * $reach}]} {
        set best {}
        for {set row [expr {max(0, $centre_row - $reach)}]} {$row <= min($count - 1, $centre_row + $reach)} {incr row} {
            if {![dict exists $free $row]} {
                continue
            }
            set row_cost [expr {abs([$core yMin] + ($row + 0.5) * $height - $cy)}]
            set position 0
            foreach stretch [dict get $free $row] {
                lassign $stretch from to
                set x [expr {int(min(max($cx - $width / 2, $from), $to - $width))}]
                set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
                if {$x >= $from && $x + $width <= $to} {
                    set cost [expr {abs($x + $width / 2 - $cx) + $row_cost}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $row $position $x]
                    }
                }
                incr position
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "spares: no free sites for [$inst getName]"
    }
    lassign $best - row position x
    set stretches [dict get $free $row]
    lassign [lindex $stretches $position] from to
    set pieces {}
    if {$x > $from} {
        lappend pieces [list $from $x]
    }
    if {$x + $width < $to} {
        lappend pieces [list [expr {$x + $width}] $to]
    }
    dict set free $row [lreplace $stretches $position $position {*}$pieces]
    $inst setOrient [dict get $free orient,$row]
    $inst setLocation $x [expr {[$core yMin] + $row * $height}]
    $inst setPlacementStatus PLACED
}

# Make the spares of every region at their clusters, tie their inputs and leave their outputs open
proc place_spare_cells {report} {
    global spare_change_cells spare_flop spare_flops_per_change spare_changes_per_cluster spare_regions \
        spare_cover spare_bin spare_tie spare_tie_pins spare_halo spare_clearance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points [spare_region_points]
    set handle [open $report w]
    puts $handle [format "%-6s %-8s %9s %9s %9s %7s %6s" region cluster x_um y_um registers spares ties]
    set made 0
    set ties 0
    set clusters 0
    set core_clock_centres {}
    set kept {}
    set flops {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set free [spare_free_rows [expr {int($spare_halo * $dbu)}]]

    foreach {region units clocks} $spare_regions {
        if {![dict exists $points $region]} {
            error "spares: no registers or macros found for the $region region ($units)"
        }
        set region_points [dict get $points $region]
        set shared [expr {$clocks eq "clk" ? $core_clock_centres : {}}]
        set centres [spare_centres $region_points [expr {$spare_cover * $dbu}] [expr {$spare_bin * $dbu}] \
            $macros [expr {$spare_clearance * $dbu}] $shared]
        if {$clocks eq "clk"} {
            lappend core_clock_centres {*}$centres
        }

        # List the cells of one cluster, gates first and flops by clock
        set cells {}
        for {set change 0} {$change < $spare_changes_per_cluster} {incr change} {
            foreach {master count} $spare_change_cells {
                lappend cells {*}[lrepeat $count [list $master ""]]
            }
            foreach clock $clocks {
                lappend cells {*}[lrepeat $spare_flops_per_change [list $spare_flop $clock]]
            }
        }

        set cluster 0
        foreach centre $centres {
            lassign $centre cx cy

            # Take the free sites nearest the centre, so that no placed cell moves
            set inputs {}
            set index 0
            foreach cell $cells {
                lassign $cell master_name clock
                set inst [spare_instance spare_${region}_${cluster}_$index $master_name]
                spare_place_near $inst $cx $cy free
                incr index
                incr made

                set pins {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                        lappend pins $iterm
                    }
                }
                if {[llength $pins] > 0} {
                    lappend inputs $pins
                }
                lappend kept $inst
                if {$clock ne ""} {
                    lappend flops [list $inst $clock]
                }
            }

            # Tie the inputs, keeping every spare's pins on one tie net
            set groups {}
            set group {}
            foreach pins $inputs {
                if {[llength $group] + [llength $pins] > $spare_tie_pins} {
                    lappend groups $group
                    set group {}
                }
                lappend group {*}$pins
            }
            lappend groups $group
            set tie_index 0
            foreach group $groups {
                set name spare_tie_${region}_${cluster}_$tie_index
                set tie [spare_instance $name $spare_tie]
                spare_place_near $tie $cx $cy free
                # Name the net apart from its cell, since a netlist reader refuses a wire and a cell of one name
                set net [odb::dbNet_create $block ${name}_net]
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $net
                    }
                }
                foreach iterm $group {
                    $iterm connect $net
                }
                lappend kept $tie
                $net setDoNotTouch 1
                incr tie_index
                incr ties
            }

            set covered 0
            foreach point $region_points {
                lassign $point x y
                if {abs($x - $cx) + abs($y - $cy) <= $spare_cover * $dbu} {
                    incr covered
                }
            }
            puts $handle [format "%-6s %-8d %9.2f %9.2f %9d %7d %6d" $region $cluster [expr {$cx / double($dbu)}] \
                [expr {$cy / double($dbu)}] $covered [llength $cells] $tie_index]
            incr cluster
            incr clusters
        }
        puts "spares: $region region, [llength $region_points] registers and macros, $cluster clusters of its own"
    }
    close $handle

    # Join the new cells to the supplies and the flops to their clocks, then keep them all
    global_connect
    clock_spare_flops $flops free
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    puts "flow: $made spare cells in $clusters clusters with $ties tie cells"
}

# List every spare and tie cell with its master, and the nets on its pins other than the clock
proc spare_inventory {} {
    set inventory [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        dict set inventory [$inst getName] [list [[$inst getMaster] getName] $nets]
    }
    return $inventory
}

# Stop when a stage changed, removed or added a spare, its master or its connections
proc check_spares {before} {
    set after [spare_inventory]
    set changed {}
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            lappend changed "$name removed"
        } elseif {[dict get $after $name] ne $entry} {
            lappend changed "$name [lindex $entry 0] now [lindex [dict get $after $name] 0]"
        }
    }
    foreach name [dict keys $after] {
        if {![dict exists $before $name]} {
            lappend changed "$name added"
        }
    }
    if {[llength $changed] > 0} {
        error "flow: the stage changed [llength $changed] spare cells: [join [lrange $changed 0 9] {, }]"
    }
    puts "flow: [dict size $after] spare and tie cells unchanged"
}

# Follow a clock pin up through buffers and inverters to its port, or return nothing where a clock gate stands
proc spare_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set next [[$candidate getInst] findITerm A]
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Hang a cluster's flops on a net and put clock buffers in front of them while each brings their
# arrival closer to the target, and return the arrival with the buffers made
proc spare_clock_build {members net target name free_name} {
    upvar $free_name free
    global spare_clock_buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach inst $members {
        [$inst findITerm CLK] connect $net
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix / double([llength $members])}]
        set y [expr {$y + $iy / double([llength $members])}]
    }
    set pins [lmap inst $members {get_pins [$inst getName]/CLK}]
    estimate_parasitics -placement
    set arrival [get_property [lindex $pins 0] arrival_max_rise]
    set buffers {}
    while {[llength $buffers] < 4 && $arrival < $target} {
        set buffer [insert_buffer -buffer_cell $spare_clock_buffer -load_pins $pins \
            -buffer_name ${name}_[llength $buffers] -net_name ${name}_net_[llength $buffers] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
        set inst [$block findInst [get_full_name $buffer]]
        spare_place_near $inst $x $y free
        estimate_parasitics -placement
        set after [get_property [lindex $pins 0] arrival_max_rise]
        if {abs($after - $target) >= abs($arrival - $target)} {
            spare_clock_undo $members [list $inst]
            estimate_parasitics -placement
            break
        }
        lappend buffers $inst
        set arrival $after
    }
    return [list $arrival $buffers]
}

# Take clock buffers out from the flops' side, the flops joining the net ahead of the first
proc spare_clock_undo {members buffers} {
    foreach inst [lreverse $buffers] {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach member $members {
            [$member findITerm CLK] connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# Clock each cluster's spare flops from the tree near it, at the median clock arrival of the
# registers. Most clusters in the west have no ungated leaf net within reach (38 to 59 um), and a
# flop hung on one 53 um away arrived 36 ps after the latest register (spares-4). So the flops
# are timed on each of the ten nearest ungated tree nets, with clock buffers in front where those
# bring them closer to the median, and the closest is kept. Nets that clock a macro are left out:
# the macro's clock pins load them heavily, and four spare flops hung on the ingress queue's
# macro leaf took 68.7 ps of clock slew at TT, over the 60 ps limit (release-1.8 run).
proc clock_spare_flops {flops free_name} {
    upvar $free_name free
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Group the flops by cluster and clock
    set groups [dict create]
    foreach entry $flops {
        lassign $entry inst clock
        regexp {^spare_([a-z]+_\d+)_} [$inst getName] -> cluster
        dict lappend groups [list $cluster $clock] $inst
    }

    # Find the ungated tree nets of each clock, with their driver's place
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set driver ""
        set sink ""
        set clocks_macro 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                set sink $iterm
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set clocks_macro 1
                }
            }
        }
        if {$driver eq "" || $sink eq "" || $clocks_macro || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set root [spare_clock_root $sink]
        if {$root ne ""} {
            dict lappend nets $root [list $net {*}[[$driver getInst] getLocation]]
        }
    }

    # Take the median arrival at the clock pins of each clock's flip-flops
    set medians [dict create]
    foreach clock [dict keys $nets] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend arrivals $arrival
            }
        }
        set arrivals [lsort -real $arrivals]
        dict set medians $clock [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    }

    set count 0
    dict for {key members} $groups {
        lassign $key cluster clock
        if {![dict exists $nets $clock]} {
            error "spares: no ungated tree net of $clock"
        }
        set target [dict get $medians $clock]
        lassign [[lindex $members 0] getLocation] x y

        # Rank the nets by the distance of their driver
        set ranked {}
        foreach candidate [dict get $nets $clock] {
            lassign $candidate net nx ny
            lappend ranked [list $net [expr {abs($nx - $x) + abs($ny - $y)}]]
        }

        # Time the flops on the ten nearest, on a copy of the free sites, then build the closest
        set name spare_clock_${cluster}_$clock
        set best ""
        foreach candidate [lrange [lsort -real -index 1 $ranked] 0 9] {
            set trial $free
            lassign [spare_clock_build $members [lindex $candidate 0] $target $name trial] arrival buffers
            spare_clock_undo $members $buffers
            if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
                set best [list [lindex $candidate 0] $arrival]
            }
        }
        lassign [spare_clock_build $members [lindex $best 0] $target $name free] arrival buffers
        foreach inst $buffers {
            $inst setDoNotTouch 1
        }
        incr count [llength $buffers]
        set slew 0.0
        foreach inst $members {
            set slew [expr {max($slew, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
        }
        puts [format "spares: %s flops on %s at %.1f ps behind %d buffers, the median being %.1f ps, clock slew %.1f ps" \
            $cluster $clock $arrival [llength $buffers] $target $slew]
    }
    puts "flow: [llength $flops] spare flops clocked from the tree near their clusters, with $count clock buffers"
}
