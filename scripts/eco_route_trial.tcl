# Trial edit for the ECO route

source [file join $env(FLOW_SETUP_DIR) setup.tcl]
set out_dir $env(TRIAL_DIR)
set radius [expr {6 * 1000}]
set long_net [expr {80 * 1000}]
set wide_net 12
expr {srand(30)}

read_db $env(TRIAL_BASE)
set block [ord::get_db_block]

# Record every net's pins. The edit below moves input pins between nearby nets as a metal-only
# ECO does, leaves every wire as it was, and lists the changed nets as the ECO's edit step does.
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set entry {}
        foreach iterm [$net getITerms] {
            lappend entry "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend entry "PIN/[$bterm getName]"
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}
set pins_before [net_pins $block]

# Sort signal nets into plain, long and wide ones, with their input pins
proc usable {net} {
    expr {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"}
}
proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set loads {}
set drivers [dict create]
set long_nets {}
set wide_nets {}
foreach net [$block getNets] {
    if {![usable $net]} {
        continue
    }
    set count [llength [$net getITerms]]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
        set master [[$iterm getInst] getMaster]
        if {[$master getType] ne "CORE" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            dict lappend drivers "[expr {$x / $radius}] [expr {$y / $radius}]" $iterm
        } elseif {[$iterm isInputSignal] && $count >= 3} {
            lappend loads $iterm
        }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $long_net} {
        lappend long_nets $net
    }
    if {$count >= $wide_net} {
        lappend wide_nets $net
    }
}
puts "trial: [llength $loads] input pins, [llength $long_nets] nets over [expr {$long_net / 1000}] um, [llength $wide_nets] nets of $wide_net pins or more"

# Find a driven net near a pin other than its own, and not yet touched
set touched [dict create]
proc nearby_net {iterm} {
    global drivers radius touched
    lassign [pin_location $iterm] x y
    set column [expr {$x / $radius}]
    set row [expr {$y / $radius}]
    set own [$iterm getNet]
    foreach dx {0 -1 1} {
        foreach dy {0 -1 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $drivers $key]} {
                continue
            }
            foreach driver [dict get $drivers $key] {
                set net [$driver getNet]
                if {$net ne "NULL" && $net ne $own && ![dict exists $touched [$net getName]]} {
                    return $net
                }
            }
        }
    }
    return NULL
}
proc pick {items} {
    lindex $items [expr {int(rand() * [llength $items])}]
}
proc move {iterm net} {
    global touched
    dict set touched [[$iterm getNet] getName] 1
    dict set touched [$net getName] 1
    $iterm disconnect
    $iterm connect $net
}
proc free {iterm} {
    global touched
    set net [$iterm getNet]
    expr {$net ne "NULL" && ![dict exists $touched [$net getName]]}
}

# Move single pins to a nearby net
set moved 0
while {$moved < 12} {
    set iterm [pick $loads]
    if {![free $iterm]} {
        continue
    }
    set net [nearby_net $iterm]
    if {$net ne "NULL"} {
        move $iterm $net
        incr moved
    }
}

# Swap pairs of pins between two nearby nets
set swapped 0
while {$swapped < 8} {
    set first [pick $loads]
    if {![free $first]} {
        continue
    }
    set net [nearby_net $first]
    if {$net eq "NULL"} {
        continue
    }
    set second {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set second $iterm
            break
        }
    }
    if {$second eq {}} {
        continue
    }
    set first_net [$first getNet]
    move $first $net
    move $second $first_net
    incr swapped
}

# Give long and wide nets a pin from a load beside one of theirs, and take one away
foreach {group count} [list $long_nets 4 $wide_nets 3] {
    set gained 0
    set lost 0
    foreach net [lsort -command {apply {{a b} {expr {rand() < 0.5 ? -1 : 1}}}} $group] {
        if {[dict exists $touched [$net getName]]} {
            continue
        }
        set own_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $own_loads]} {
            continue
        }
        set anchor [pick $own_loads]
        if {$gained < $count} {
            lassign [pin_location $anchor] x y
            foreach iterm $loads {
                lassign [pin_location $iterm] px py
                if {[free $iterm] && [$iterm getNet] ne $net && abs($px - $x) + abs($py - $y) < $radius} {
                    move $iterm $net
                    incr gained
                    break
                }
            }
        } elseif {$lost < $count} {
            set target [nearby_net $anchor]
            if {$target ne "NULL"} {
                move $anchor $target
                incr lost
            }
        } else {
            break
        }
    }
}

# Give two small nets a new name, as the ECO's new nets have no wire
set renamed 0
foreach iterm $loads {
    set net [$iterm getNet]
    if {$renamed == 2 || ![free $iterm] || [llength [$net getITerms]] > 4 || [llength [$net getBTerms]]} {
        continue
    }
    set new [odb::dbNet_create $block eco_trial_$renamed]
    foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $new
    }
    dict set touched [$net getName] 1
    dict set touched [$new getName] 1
    incr renamed
}

# List the nets whose pins changed
set pins_after [net_pins $block]
set handle [open [file join $out_dir changed_nets.tsv] w]
puts $handle "net\tchange\ttie\tadded\tremoved"
set changed 0
foreach name [lsort [dict keys $pins_after]] {
    set after [dict get $pins_after $name]
    set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    if {$after eq $before && [dict exists $pins_before $name]} {
        continue
    }
    set added [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
    set removed [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
    if {![dict exists $pins_before $name]} {
        set change new
    } elseif {[llength $added] && [llength $removed]} {
        set change moved
    } elseif {[llength $added]} {
        set change gained
    } else {
        set change lost
    }
    set tie 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tie 1
        }
    }
    puts $handle [join [list $name $change $tie [expr {[llength $added] ? [join $added] : "-"}] [expr {[llength $removed] ? [join $removed] : "-"}]] \t]
    incr changed
}
close $handle
puts "trial: $moved moved and $swapped swapped pins, $renamed renamed nets, $changed nets changed"

write_db [file join $out_dir edited.odb]
write_def [file join $out_dir edited.def]
write_verilog [file join $out_dir edited.v]
