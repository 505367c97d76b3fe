# Macro placement

# Bands across the core, as shares of its width: the west band holds the input
# registers, the queue macros and the lane-to-bank crossbar, the east band the
# bank-to-lane crossbar, the drain and the egress registers.
set west_band 0.18
set east_band 0.12
set south_band 14.0
set north_band 8.0
set back_gap 0.864
set macro_halo 1.08

# Row pieces beside a macro need 14 um to hold a tap
set tap_row 14.04

# Macro origins sit on a 2.16 um grid in y (rows and M4 pins) and 0.432 um in x (sites and M5)
proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w [expr {$core_x1 - $core_x0}]

# Group the bank macros by bank, buffer A first
set banks [dict create]
foreach inst [macros_of fakeregfile_128x64] {
    set name [$inst getName]
    if {![regexp {\[(\d+)\\?\]} $name -> bank]} {
        error "macros: no bank index in $name"
    }
    dict lappend banks $bank $inst
}
if {[dict size $banks] != 16} {
    error "macros: expected 16 banks, found [dict size $banks]"
}
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_w [expr {[$bank_master getWidth] / double($dbu)}]
set macro_h [expr {[$bank_master getHeight] / double($dbu)}]

# Keep a tap row between the west edge and the queue macros, and another between them and the array
set queue_master [[ord::get_db] findMaster fakeregfile_64x64]
set queue_w [expr {[$queue_master getWidth] / double($dbu)}]
set queue_h [expr {[$queue_master getHeight] / double($dbu)}]
set queue_x [snap_up [expr {$core_x0 + $macro_halo + $tap_row}] 0.432]
set array_x0 [snap [expr {$core_x0 + $west_band * $core_w}] 0.432]
set array_x0 [expr {max($array_x0, [snap_up [expr {$queue_x + $queue_w + 2 * $macro_halo + $tap_row}] 0.432])}]

# Lay out the 4 x 4 array of bank slices between the bands
set array_x1 [expr {$core_x1 - $east_band * $core_w}]
set slice_pitch [snap [expr {($array_x1 - $array_x0 + $back_gap) / 4.0}] 0.432]
set logic_w [expr {$slice_pitch - 2 * $macro_w - $back_gap}]
set channel [expr {($core_y1 - $core_y0 - $south_band - $north_band - 4 * $macro_h) / 3.0}]
set row_pitch [snap [expr {$macro_h + $channel}] 2.16]
set array_y0 [snap [expr {$core_y0 + $south_band}] 2.16]
puts [format "macros: slice pitch %.3f um, logic column %.3f um, row pitch %.3f um" $slice_pitch $logic_w $row_pitch]
if {$logic_w - 2 * $macro_halo < $tap_row} {
    error "macros: the logic column leaves rows under 14 um, which get no taps"
}

# Place each slice: buffer A mirrored with its pins east, buffer B upright with its pins west
dict for {bank pair} $banks {
    if {[llength $pair] != 2} {
        error "macros: bank $bank has [llength $pair] macros"
    }
    lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair] buffer_a buffer_b
    set column [expr {$bank % 4}]
    set row [expr {$bank / 4}]
    set x [expr {$array_x0 + $column * $slice_pitch}]
    set y [expr {$array_y0 + $row * $row_pitch}]
    place_at $buffer_a $x $y MY
    place_at $buffer_b [snap [expr {$x + $macro_w + $logic_w}] 0.432] $y R0
}

# Stack the queue macros near the north of the west band, pins facing east
set queue [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros_of fakeregfile_64x64]]
if {[llength $queue] != 4} {
    error "macros: expected 4 queue macros, found [llength $queue]"
}
set y [snap [expr {$core_y1 - $north_band - $queue_h}] 2.16]
foreach inst [lreverse $queue] {
    place_at $inst $queue_x $y MY
    set y [snap [expr {$y - $queue_h - 2.16}] 2.16]
}
