# Parasitics for integration

# This session runs in OpenROAD on the final DEF, as sign-off reads the layout.
# The router's own extraction grounds every coupling and reads more capacitance,
# so it cannot stand in for sign-off's.
set setup_dir $env(FLOW_SETUP_DIR)
set flow_dir $env(FLOW_DIR)
set design $env(DESIGN_TOP)
source [file join $setup_dir setup.tcl]

# Read the final layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $flow_dir 7_eco $design.def]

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
write_spef [file join $flow_dir views $design.spef]
puts "flow: wrote the SPEF view, with the resistance of $vias via layers"
