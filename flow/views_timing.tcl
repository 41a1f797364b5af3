# Timing model of the final layout at one corner

# Only this corner's libraries are read. With several corners in one session, every model
# would take the slow corner's clock-to-output.
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_MODEL_SDC)

# Parasitics
# Without a given SPEF the routed wires are extracted with the kit's rules, as the flow's
# final report does. Those rules hold one model, so this extraction is the same at every
# corner.
if {$::env(VIEWS_SPEF_IN) eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
    write_spef $::env(VIEWS_SPEF)
    read_spef $::env(VIEWS_SPEF)
} else {
    read_spef $::env(VIEWS_SPEF_IN)
}

# Timing model
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name ijroc_$::env(VIEWS_CORNER) $::env(VIEWS_LIB)
