# Layout picture

# Read the kit views and the layout
source $::env(FLOW_SETUP_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros without fill, names or pins
set options {}
foreach control {Misc/Instances/names Misc/Instances/Pins {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
}

# On a routed layout draw the clock tree on M4 to M7 and leave every other net
# out. The signal wiring of M5 to M7 alone covers the bank macros at this scale,
# and the display controls set visibility only, not colour or transparency.
set wire_layers {}
if {$::env(PICTURE_WIRES)} {
    set wire_layers {M4 V4 M5 V5 M6 V6 M7}
}
# A DEF that holds only an ECO's changed nets is drawn with its signal wiring on every layer
set signals [expr {[info exists ::env(PICTURE_SIGNALS)] && $::env(PICTURE_SIGNALS)}]
if {$signals} {
    set wire_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
}
foreach nets {Signal Power Ground Reset Scan Analog} {
    lappend options -display_option [list Nets/$nets [expr {$signals && $nets eq "Signal"}]]
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    set name [$layer getName]
    lappend options -display_option [list Layers/$name [expr {$name in $wire_layers}]]
}

save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
