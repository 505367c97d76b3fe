# Parasitic extraction

# This session runs in OpenROAD on a stage's DEF and extracts it as sign-off does.
# The router's own extraction reads 1.17 times sign-off's capacitance over the
# signal nets of release 1.1, and no setting of it agrees (doc/flow.rst), so the
# routed stages, the ECO and the SPEF view take their parasitics from here.
set setup_dir $env(FLOW_SETUP_DIR)
source [file join $setup_dir setup.tcl]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(EXTRACT_DEF)

# Give each via its resistance from the RC table, in ohms, since the technology
# LEF has none and the extraction takes vias from the database
set table [open [file join $setup_dir rc.tcl]]
set vias 0
foreach line [split [read $table] \n] {
    if {[regexp {^set_layer_rc -via (V\d+) -resistance (\S+)} $line -> via kohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
        incr vias
    }
}
close $table
if {$vias == 0} {
    error "flow: the RC table gives no via resistance"
}

# Extract the kit's only RC corner, which serves SS, TT and FF alike
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef $env(EXTRACT_SPEF)
puts "flow: extracted [file tail $env(EXTRACT_DEF)] into $env(EXTRACT_SPEF), with the resistance of $vias via layers"
