# Mapping of the ECO logic onto spare cell masters

set setup_dir $env(FLOW_SETUP_DIR)
source [file join $setup_dir setup.tcl]
set_thread_count 1

# Read the slow corner and allow only the spare masters
foreach lib $libs(ss) {
    read_liberty $lib
}
set_dont_use *
unset_dont_use $env(ECO_MAP_CELLS)

read_rtl -top eco_logic $env(ECO_MAP_RTL)
synthesize -effort high -goal area
report_cell_usage -flat > $env(ECO_MAP_OUT).cells
write_netlist -noattr $env(ECO_MAP_OUT)
