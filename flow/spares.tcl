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
# register within 40 um of their centre, so that the cluster's own spread and the legalizer's moves fit in the rest.
set spare_distance 45.0
set spare_cover 40.0
set spare_bin 4.0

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
# bins, each bin standing at the mean of its points, and the bin that covers most of the points
# left is taken each time. A point that the bins' rounding leaves outside then gets a centre of its own.
proc spare_centres {points cover bin {existing {}}} {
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
        lappend centres $best
        lassign $best cx cy
        dict for {key value} $left {
            lassign $value - ox oy
            if {abs($ox - $cx) + abs($oy - $cy) <= $cover} {
                dict unset left $key
            }
        }
    }

    # Give each point that is still out of reach a centre of its own
    foreach point $points {
        lassign $point x y
        if {[spare_nearest $x $y [concat $existing $centres]] > $cover} {
            lappend centres [list $x $y]
        }
    }
    return $centres
}

# Make one spare instance, placed on a site of the row at the given place
proc spare_instance {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set x [expr {[$core xMin] + min(max(round(($x - [$core xMin]) / double($site_width)), 0), ([$core dx] - [$master getWidth]) / $site_width) * $site_width}]
    set row_index [expr {min(max(int(round(($y - [$core yMin]) / double($row_height))), 0), [$core dy] / $row_height - 1)}]
    $inst setOrient [[lindex [$block getRows] $row_index] getOrient]
    $inst setLocation [expr {int($x)}] [expr {int([$core yMin] + $row_index * $row_height)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Make the spares of every region at their clusters, tie their inputs and leave their outputs open.
# Return the spares and tie cells made, each with its region and cluster.
proc place_spare_cells {report} {
    global spare_change_cells spare_flop spare_flops_per_change spare_changes_per_cluster spare_regions \
        spare_cover spare_bin spare_tie spare_tie_pins
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set points [spare_region_points]
    set handle [open $report w]
    puts $handle [format "%-6s %-8s %9s %9s %9s %7s %6s" region cluster x_um y_um registers spares ties]
    set made 0
    set ties 0
    set clusters 0
    set core_clock_centres {}

    foreach {region units clocks} $spare_regions {
        if {![dict exists $points $region]} {
            error "spares: no registers or macros found for the $region region ($units)"
        }
        set region_points [dict get $points $region]
        set shared [expr {$clocks eq "clk" ? $core_clock_centres : {}}]
        set centres [spare_centres $region_points [expr {$spare_cover * $dbu}] [expr {$spare_bin * $dbu}] $shared]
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

            # Lay the cluster out in four rows about its centre, for the legalizer to settle
            set width 0
            foreach cell $cells {
                incr width [[[ord::get_db] findMaster [lindex $cell 0]] getWidth]
            }
            set row_width [expr {$width / 4 + 4 * 54}]
            set x [expr {$cx - $row_width / 2}]
            set y [expr {$cy - $row_height}]
            set inputs {}
            set gates {}
            set index 0
            foreach cell $cells {
                lassign $cell master_name clock
                set inst [spare_instance spare_${region}_${cluster}_$index $master_name $x $y]
                set x [expr {$x + [[$inst getMaster] getWidth]}]
                if {$x > $cx + $row_width / 2} {
                    set x [expr {$cx - $row_width / 2}]
                    set y [expr {$y + $row_height}]
                }
                incr index
                incr made

                # Clock flops from the domain's port net, ahead of the tree
                set pins {}
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                        set bterm [$block findBTerm $clock]
                        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                            error "spares: no net on the clock port $clock"
                        }
                        $iterm connect [$bterm getNet]
                    } else {
                        lappend pins $iterm
                    }
                }
                if {[llength $pins] > 0} {
                    lappend inputs $pins
                }
                if {$clock eq ""} {
                    lappend gates $inst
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
                set tie [spare_instance $name $spare_tie $cx [expr {$cy + ($tie_index % 3 - 1) * $row_height}]]
                set net [odb::dbNet_create $block $name]
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $net
                    }
                }
                foreach iterm $group {
                    $iterm connect $net
                }
                $tie setDoNotTouch 1
                $net setDoNotTouch 1
                incr tie_index
                incr ties
            }
            foreach inst $gates {
                $inst setDoNotTouch 1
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

# Keep the spare flops from now on. The tree builder stops on a dont_touch flop, so they stay
# free until it has hung them on its leaves.
proc hold_spare_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "flow: $count spare flops set dont_touch"
}
