# Spare cells and pin places of the base layout

read_db $env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $env(ECO_QUERY_OUT)

proc micron {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# List every spare with its place and whether it is free
# A spare is free when its signal inputs hang on tie nets and its outputs drive nothing.
set handle [open [file join $out_dir spares.tsv] w]
puts $handle "instance\tmaster\tx_um\ty_um\tfree\treason"
set count 0
set free_count 0
foreach inst [$block getInsts] {
    if {![string match $env(ECO_SPARE_PATTERN) [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    set reason ""
    set inputs 0
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            incr inputs
            if {![tie_net $net]} {
                set reason "input [[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set reason "output [[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
    }
    if {$inputs == 0} {
        continue
    }
    set box [$inst getBBox]
    set free [expr {$reason eq ""}]
    puts $handle [join [list [$inst getName] [$master getName] [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [micron [expr {([$box yMin] + [$box yMax]) / 2}]] $free [expr {$free ? "-" : $reason}]] \t]
    incr count
    incr free_count $free
}
close $handle
puts "eco query: $count spare gates and flops, $free_count of them free"

# Give the place of every pin of the nets and instances asked for
set handle [open [file join $out_dir pins.tsv] w]
puts $handle "net\tpin\tx_um\ty_um"
set asked [open $env(ECO_QUERY_LIST)]
set nets 0
set missing {}
while {[gets $asked line] >= 0} {
    lassign [split $line \t] kind name pin
    if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend missing "net $name"
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            puts $handle [join [list $name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [micron $x] [micron $y]] \t]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            puts $handle [join [list $name "PIN/[$bterm getName]" [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [micron [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
        }
        incr nets
    } elseif {$kind eq "pin"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            lappend missing "pin $name/$pin"
            continue
        }
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] ok x y
        set net [$iterm getNet]
        puts $handle [join [list [expr {$net eq "NULL" ? "-" : [$net getName]}] "$name/$pin" [micron $x] [micron $y]] \t]
    }
}
close $asked
close $handle
if {[llength $missing] > 0} {
    error "eco query: the base has no [join [lrange $missing 0 9] {, }]"
}
puts "eco query: pins of $nets nets written"
