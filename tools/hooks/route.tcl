# Global-route estimates from the extraction rules

# The router's own forecast from the kit's extraction rules prices the clock tree's wider
# spacing and sparse neighbours as drawn, where one value a layer prices every net alike.
# With the rules set it takes the place of the fitted table on global routes; placement
# and the clock tree stage still estimate with the table.
set_extraction_rules_file [file join $kit_dir rcx_patterns.rules]
