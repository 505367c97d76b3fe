# Spare cells and registers of a layout

source $::env(FLOW_SETUP_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(SPARE_DEF)
source [file join [file dirname [info script]] .. flow spares.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(SPARE_TABLE) w]

# Write the plan: the distance, the types of one change and each region's clocks
puts $handle "def $::env(SPARE_DEF)"
puts $handle "distance $spare_distance"
foreach {master count} $spare_change_cells {
    puts $handle "type $master $count"
}
foreach {region units clocks} $spare_regions {
    puts $handle "region $region [join $units ,] [join $clocks ,]"
}
puts $handle "flop $spare_flop $spare_flops_per_change"

# Follow a clock pin back through clock gates and buffers to its port
proc port_of_clock {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst [$candidate getInst]
                foreach pin {CLK A} {
                    set next [$inst findITerm $pin]
                    if {$next ne "NULL"} {
                        break
                    }
                }
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return -
}

proc centre_um {inst} {
    global dbu
    set box [$inst getBBox]
    list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# List the spares, each free while its inputs sit on a spare tie net and its output drives nothing
set spares 0
set registers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[string match spare_* $name] && ![string match spare_tie_* $name] && ![string match spare_clock_* $name]} {
        set free 1
        set clock -
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            set net [$iterm getNet]
            if {$type in {POWER GROUND}} {
                continue
            }
            if {$type eq "CLOCK"} {
                set clock [port_of_clock $iterm]
            } elseif {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set free 0
                }
            } elseif {$net eq "NULL" || ![string match spare_tie_* [$net getName]]} {
                set free 0
            }
        }
        puts $handle "spare $name [$master getName] [join [centre_um $inst]] $clock $free"
        incr spares
        continue
    }

    # Registers are flip-flops, found by their data and clock pins, and macros
    if {[$master isBlock]} {
        puts $handle "register [string map {\\ ""} $name] [join [centre_um $inst]] clk"
        incr registers
    } elseif {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        puts $handle "register [string map {\\ ""} $name] [join [centre_um $inst]] [port_of_clock [$inst findITerm CLK]]"
        incr registers
    }
}
close $handle
puts "spare cells: $spares spares and $registers registers and macros listed in $::env(SPARE_TABLE)"
