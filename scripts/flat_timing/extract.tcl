set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(FLAT_EXTRACT_ODB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLAT_EXTRACT_SPEF)
