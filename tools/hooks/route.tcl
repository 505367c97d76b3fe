# Global-route estimates from the extraction rules

# The router forecasts each global route's parasitics from the same rules that extraction
# uses, so that the clock tree's wider spacing and its sparse neighbours are priced as
# drawn. The per-layer table cannot, because it holds one value a layer for every net.
set_extraction_rules_file [file join $kit_dir rcx_patterns.rules]
