source flow/setup.tcl
read_db $::env(EXTRACT_DB)
extract_spef $::env(EXTRACT_SPEF)
