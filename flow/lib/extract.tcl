# EXTRACTION
# The kit has one set of extraction rules. The parasitics are written once and read back
# for each loaded corner, since extract_parasitics alone annotates only the first.
# Extraction drops the router's patches, so a database is never written after it.
proc extract_spef {spef} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
}

proc read_spef_all_corners {spef} {
    foreach corner [dict get $::stage_corners $::stage] {
        read_spef -corner $corner $spef
    }
}
