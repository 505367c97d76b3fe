# ECO route of the changed nets

set env(FLOW_CORNERS) ss
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_scripts eco_route_hooks.tcl]
set out_dir $env(ECO_ROUTE_DIR)
lassign $env(ECO_ROUTE_LAYERS) bottom_layer top_layer
set reroute_whole $env(ECO_ROUTE_WHOLE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the changed nets and the pins that each lost
set handle [open $env(ECO_ROUTE_NETS)]
set changed [dict create]
set edits {}
foreach line [lrange [split [string trimright [read $handle]] \n] 1 end] {
    lassign [split $line \t] name change tie added removed
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "flow: changed net $name is not in the edited layout"
    }
    dict set changed $name $change
    if {$removed eq "-"} {
        continue
    }
    foreach pin [split $removed " "] {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL" || [$inst findITerm [file tail $pin]] eq "NULL"} {
            error "flow: $name lost pin $pin, which the edited layout does not have"
        }
        set iterm [$inst findITerm [file tail $pin]]
        lappend edits [list $iterm $net [$iterm getNet]]
    }
}
close $handle
if {![dict size $changed]} {
    error "flow: no changed nets in $env(ECO_ROUTE_NETS)"
}

# Turn every other net into a special net, its wire into special wire. The router loads routed
# nets as movable and shifts neighbours to make way, whatever their wire type or dont_touch, so
# only special wire holds. The changed nets are spliced back into the edited DEF afterwards.
set start [clock milliseconds]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "flow: $held nets held as $shapes special shapes, [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Find the highest layer of a net's wire
proc top_level {net} {
    set level 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? [[[$shape getVia] getTopLayer] getRoutingLevel] : [[$via getTopLayer] getRoutingLevel]}]
        } else {
            set layer [[$shape getTechLayer] getRoutingLevel]
        }
        set level [expr {max($level, $layer)}]
    }
    return $level
}

# Keep each changed net on the lowest layers, or up to the highest layer of its old wire, since
# the router routes anew a net whose wire lies outside its layers. With ECO_ROUTE_WHOLE, every
# changed net loses its old wire and keeps to the lowest layers.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set removed 0
set raised {}
dict for {name change} $changed {
    set net [$block findNet $name]
    if {$reroute_whole && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
    set level [expr {max($top_level, [top_level $net])}]
    eco_net_layers [get_nets $name] $bottom_layer-[[$tech findRoutingLayer $level] getName]
    if {$level > $top_level} {
        lappend raised $name
    }
}
puts "flow: [dict size $changed] changed nets, $removed old wires removed,\
    [llength $raised] kept up to the top of their old wire above $top_layer"

# Redo the edit within an incremental global route: the route then takes off only the parts of
# the old wires that lead to lost pins, and the detailed route goes on from the rest
foreach edit $edits {
    lassign $edit iterm before after
    $iterm disconnect
    $iterm connect $before
}
set_routing_layers -signal $bottom_layer-M7
global_route
global_route -start_incremental
foreach edit $edits {
    lassign $edit iterm before after
    $iterm disconnect
    if {$after ne "NULL"} {
        $iterm connect $after
    }
}
global_route -end_incremental -congestion_report_file [file join $out_dir congestion.rpt]

# Read the places of the router's violations
proc route_violations {report} {
    set boxes {}
    if {![file exists $report]} {
        return $boxes
    }
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    close $handle
    return $boxes
}

# Free the signal nets of the cells under each violation, so that the router may move them too.
# Held nets can leave a changed net no way into a pin that sits between theirs.
proc free_neighbours {boxes margin} {
    global block bottom_layer top_layer
    set units [$block getDbUnitsPerMicron]
    set reach [expr {round($margin * $units)}]
    set freed {}
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $units)}}] x1 y1 x2 y2
        foreach inst [$block getInsts] {
            set bbox [$inst getBBox]
            if {[$bbox xMax] < $x1 - $reach || [$bbox xMin] > $x2 + $reach || [$bbox yMax] < $y1 - $reach || [$bbox yMin] > $y2 + $reach} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
                    continue
                }
                foreach special [$net getSWires] {
                    odb::dbSWire_destroy $special
                }
                $net clearSpecial
                lappend freed $net
            }
        }
    }
    set freed [lsort -unique $freed]
    if {[llength $freed]} {
        eco_net_layers $freed $bottom_layer-$top_layer
    }
    return [lmap net $freed {$net getName}]
}

# Route in detail, freeing the neighbours where the held wires stop the route, in a wider
# window each round
set report [file join $out_dir route_drc.rpt]
set freed {}
for {set round 1} {$round <= 3} {incr round} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer M7 {*}$eco_route_options \
        -output_drc $report -verbose 1
    set boxes [route_violations $report]
    puts "flow: route round $round, [llength $boxes] violations"
    if {![llength $boxes] || $round == 3} {
        break
    }
    global_route -start_incremental
    set new [free_neighbours $boxes [expr {0.3 * ($round - 1)}]]
    foreach name $new {
        set iterm [lindex [[$block findNet $name] getITerms] 0]
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    puts "flow: [llength $new] neighbouring nets freed: [join $new]"
    lappend freed {*}$new
}
set handle [open [file join $out_dir freed_nets.txt] w]
puts -nonewline $handle [join $freed \n]
close $handle

puts "flow: wiring faults [count_wiring_faults]"
puts "flow: antenna violations [check_antennas -report_file [file join $out_dir antenna.rpt]]"
write_def [file join $out_dir scratch.def]
