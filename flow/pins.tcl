# Pin placement

# Spread ports evenly along an edge between two coordinates, on tracks of the edge's layer
proc spread_pins {edge names from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set count [llength $names]
    if {$count == 0} {
        error "pins: nothing to place on the $edge edge"
    }
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set layer M4; set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]; set location [list 0 $along] }
            east  { set layer M4; set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]; set location [list $width $along] }
            south { set layer M5; set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]; set location [list $along 0] }
            north { set layer M5; set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]; set location [list $along $height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# List a bus's bits from low to high
proc bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set corner 6.0

# Ingress on the west edge in lane order from the south, handshake and tag in the middle
set ingress {}
for {set lane 0} {$lane < 16} {incr lane} {
    if {$lane == 8} {
        lappend ingress in_valid in_ready {*}[bits in_tag 0 15]
    }
    lappend ingress {*}[bits in_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
}
spread_pins west $ingress $corner [expr {$die_h - $corner}]

# Egress on the east edge, likewise
set egress {}
for {set lane 0} {$lane < 16} {incr lane} {
    if {$lane == 8} {
        lappend egress out_valid out_ready {*}[bits out_addr 0 15]
    }
    lappend egress {*}[bits out_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
}
spread_pins east $egress $corner [expr {$die_h - $corner}]

# Core clock and reset at the southwest corner, AHB-Lite along the south edge
spread_pins south {clk rst_n} 1.0 3.0
set ahb [list {*}[bits ahb_haddr 0 11] ahb_hsel {*}[bits ahb_htrans 0 1] ahb_hwrite {*}[bits ahb_hsize 0 2] \
    ahb_hready hclk hresetn ahb_hreadyout ahb_hresp {*}[bits ahb_hwdata 0 31] {*}[bits ahb_hrdata 0 31]]
spread_pins south $ahb $corner [expr {0.6 * $die_w}]

# Test controls and scan ports on the north edge; chain pairs follow the chains' strips from west to east
set test [list test_mode scan_en {scan_in[16]} {scan_out[16]}]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins north $test $corner [expr {$die_w - $corner}]
