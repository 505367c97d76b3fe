# Clock nets' global-route estimate from the extraction rules

# The router's forecast from the kit's extraction rules prices the clock tree's wider spacing
# and sparse neighbours as drawn, where one value a layer prices every net alike. The flow
# estimates with it once for the clock nets, then sources its RC table again, whose layer
# values end the forecast, and estimates the signal nets with the table.
set_extraction_rules_file [file join $kit_dir rcx_patterns.rules]
