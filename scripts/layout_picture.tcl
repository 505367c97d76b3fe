# Layout picture

# Read the kit views and the layout
source $::env(FLOW_SETUP_DIR)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros, with the wiring and rows left out
set options {}
foreach control {Layers/* Nets/* Misc/Instances/names} {
    lappend options -display_option [list $control false]
}
save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
