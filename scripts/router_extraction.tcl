# Router's own extraction of a routed stage

# Run in the router with EXTRACT_STAGE, EXTRACT_SPEF and EXTRACT_ARGS (options of extract_parasitics).
# The flow no longer times on this extraction; it is kept to compare the two engines.
source [file join [file dirname [info script]] .. flow common.tcl]
set stage $env(EXTRACT_STAGE)
read_db [file join $flow_dir $stage $design.odb]

extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules] {*}$env(EXTRACT_ARGS)
write_spef $env(EXTRACT_SPEF)
puts "flow: the router extracted $stage into $env(EXTRACT_SPEF) with options '$env(EXTRACT_ARGS)'"
