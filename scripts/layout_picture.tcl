# Layout picture

# Read the kit views and the layout
source $::env(FLOW_SETUP_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros, and on a routed layout the signal wiring of M2 to M7 without the grid
set options {}
if {$::env(PICTURE_WIRES)} {
    set hidden {Nets/Power Nets/Ground Misc/Instances/names}
    foreach layer {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend hidden Layers/$layer
    }
} else {
    set hidden {Layers/* Nets/* Misc/Instances/names}
}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
