# Cells by unit

# The unit is the first level of an instance's flat name, and the next one where that is an instance of a
# module, with generate indexes dropped.
# Synthesis and repair name gates afresh, so a gate joins the unit of the first cell with a unit that it drives.
proc unit_of {inst} {
    global unit_memo
    if {[info exists unit_memo($inst)]} {
        return $unit_memo($inst)
    }
    set unit_memo($inst) top
    if {[regexp {^([^.]+)\.(?:(u_[A-Za-z0-9_]+)\.)?} [$inst getName] -> head part]} {
        regsub {\\?\[\d+\\?\]$} $head {} head
        set unit [expr {$part eq "" ? $head : "$head.$part"}]
        set unit_memo($inst) $unit
        return $unit
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set unit [unit_of [$load getInst]]
                if {$unit ne "top"} {
                    set unit_memo($inst) $unit
                    return $unit
                }
            }
        }
    }
    return top
}

proc write_unit_report {path} {
    global unit_memo
    array unset unit_memo
    interp recursionlimit {} 100000
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set units [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            continue
        }
        set unit [unit_of $inst]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set flop [expr {[$master isSequential] ? 1 : 0}]
        if {![dict exists $units $unit]} {
            dict set units $unit {0 0 0.0}
        }
        lassign [dict get $units $unit] count flops sum
        dict set units $unit [list [incr count] [expr {$flops + $flop}] [expr {$sum + $area}]]
    }
    set handle [open $path w]
    puts $handle [format "%-32s %10s %10s %12s" unit instances sequential area_um2]
    set totals {0 0 0.0}
    foreach unit [lsort [dict keys $units]] {
        lassign [dict get $units $unit] count flops sum
        puts $handle [format "%-32s %10d %10d %12.1f" $unit $count $flops $sum]
        lassign $totals all_count all_flops all_sum
        set totals [list [expr {$all_count + $count}] [expr {$all_flops + $flops}] [expr {$all_sum + $sum}]]
    }
    puts $handle [format "%-32s %10d %10d %12.1f" total {*}$totals]
    close $handle
}
