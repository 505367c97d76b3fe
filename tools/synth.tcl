# Synthesis script

set setup_dir $env(FLOW_SETUP_DIR)
set out_dir $env(SYNTH_OUT_DIR)
source [file join $setup_dir setup.tcl]
set_thread_count $env(FLOW_THREADS)

# Read the slow corner, macros last
foreach lib [concat $libs(ss) $macro_libs(ss)] {
    read_liberty $lib
}
set_dont_use $synth_dont_use
read_lef [concat $tech_lef $cell_lefs $macro_lefs]
flow_source [file join $setup_dir rc.tcl]

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# The fragment queue's register file (16 beats of 272 bits) is built from flops
set_memory_limit 8192

set includes {}
foreach folder [split [string trim $env(SYNTH_INCLUDES)]] {
    lappend includes -include $folder
}
read_rtl -top $env(DESIGN_TOP) {*}$includes {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Synthesis times an unclocked port under a delay bound as if it came late in the
# cycle, finds the clock out of reach and then builds every path of it for area.
# Leave the asynchronous resets to layout, which times their bound from the port.
set_false_path -from [get_ports $env(SYNTH_ASYNC_INPUTS)]

synthesize -stages [file join $out_dir stages]

report_results > [file join $out_dir results.rpt]
report_cell_usage -flat > [file join $out_dir cells.rpt]
report_checks -path_count 20 > [file join $out_dir paths.rpt]
report_estimate -path_count 4 > [file join $out_dir estimate.rpt]
write_netlist [file join $out_dir $env(DESIGN_TOP).v]
