source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(EXTRACT_ODB)

# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
