# Extraction of a routed layout from its DEF, run by the open extractor in a session of its
# own (see flow/common/extraction.tcl for why). Inputs from the environment:
#   EXTRACT_LEFS  technology LEF first, then the cells' and macros' LEFs
#   EXTRACT_DEF   the routed layout
#   EXTRACT_SPEF  the parasitics written
#   PLATFORM_DIR  the platform, for the extraction rules and the cut resistance
source flow/common/extraction.tcl

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set_cut_resistance $::env(PLATFORM_DIR)
# The kit has one set of rules, whose first model serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extraction: [file tail $::env(EXTRACT_DEF)] to [file tail $::env(EXTRACT_SPEF)]"
