# -----------------------------------------------------------------------------
# power_extract.tcl : parasitics of the routed design for power
# -----------------------------------------------------------------------------

set_thread_count $::env(CHECKS_THREADS)

read_db $::env(CHECKS_LAYOUT)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(CHECKS_SPEF)
