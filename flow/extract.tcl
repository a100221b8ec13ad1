# Parasitics of a routed database, in a session of its own, since
# extract_parasitics drops the router's patches from the database it reads
source flow/common.tcl
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
