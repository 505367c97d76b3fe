# Metal-only ECO edits of the base layout

read_db $env(ECO_BASE_ODB)
set block [ord::get_db_block]
set out_dir $env(ECO_EDIT_OUT)

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

proc placement {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $cells]
}

# Read the edits
set edits {}
set handle [open $env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend edits [split $line \t]
    }
}
close $handle
set cells_before [placement]

# Note the pins of every net that the edits touch
set touched [dict create]
set new_nets {}
foreach edit $edits {
    lassign $edit kind name pin target
    if {$kind eq "create"} {
        if {[$block findNet $name] ne "NULL"} {
            error "eco edit: the net $name exists already"
        }
        lappend new_nets $name
        continue
    }
    if {$kind ne "connect"} {
        error "eco edit: cannot read the edit $edit"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco edit: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco edit: $name has no pin $pin"
    }
    foreach net [list [$iterm getNet] [$block findNet $target]] {
        if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] [net_pins $net]
        }
    }
}

# Make the new nets
foreach name $new_nets {
    odb::dbNet_create $block $name
}

# Move each pin onto its net
# Spares and their tie nets are dont_touch, which odb enforces on a connection change,
# so the mark comes off for the edit and goes back on after it.
set cleared {}
foreach edit $edits {
    lassign $edit kind name pin target
    if {$kind ne "connect"} {
        continue
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set net [$block findNet $target]
    if {$net eq "NULL"} {
        error "eco edit: no net $target for $name/$pin"
    }
    set old [$iterm getNet]
    if {[$iterm isOutputSignal] && $old ne "NULL" && [llength [$old getITerms]] > 1} {
        error "eco edit: the output $name/$pin drives [$old getName] already"
    }
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend cleared $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
foreach object $cleared {
    $object setDoNotTouch 1
}

# Check that no cell was added, removed, moved or resized
if {[placement] ne $cells_before} {
    error "eco edit: the cells or their places changed"
}
puts "eco edit: [llength $cells_before] cells unchanged in master, place and orientation"

# List every net whose pins changed
set handle [open [file join $out_dir changed_nets.tsv] w]
puts $handle "net\tchange\ttie\tadded\tremoved"
set counts [dict create new 0 gained 0 lost 0 moved 0]
foreach name [lsort [concat [dict keys $touched] $new_nets]] {
    set net [$block findNet $name]
    set after [net_pins $net]
    set before [expr {[dict exists $touched $name] ? [dict get $touched $name] : {}}]
    set added {}
    set removed {}
    foreach pin $after {
        if {$pin ni $before} {
            lappend added $pin
        }
    }
    foreach pin $before {
        if {$pin ni $after} {
            lappend removed $pin
        }
    }
    if {$name in $new_nets} {
        set change new
    } elseif {[llength $added] > 0 && [llength $removed] > 0} {
        set change moved
    } elseif {[llength $added] > 0} {
        set change gained
    } elseif {[llength $removed] > 0} {
        set change lost
    } else {
        continue
    }
    set tie 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tie 1
        }
    }
    dict incr counts $change
    puts $handle [join [list $name $change $tie [expr {$added eq "" ? "-" : [join $added " "]}] \
        [expr {$removed eq "" ? "-" : [join $removed " "]}]] \t]
}
close $handle
puts "eco edit: nets changed: [dict get $counts new] new, [dict get $counts gained] gained pins, [dict get $counts lost] lost pins, [dict get $counts moved] both"

write_db [file join $out_dir edited.odb]
write_def [file join $out_dir edited.def]
write_verilog [file join $out_dir edited.v]
