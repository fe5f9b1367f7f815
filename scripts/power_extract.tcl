# -----------------------------------------------------------------------------
# power_extract.tcl : parasitics of the routed design for power
# -----------------------------------------------------------------------------

set_thread_count $::env(CHECKS_THREADS)

read_db $::env(CHECKS_LAYOUT)
extract_parasitics -ext_model_file $::env(CHECKS_RULES)
write_spef $::env(CHECKS_SPEF)
