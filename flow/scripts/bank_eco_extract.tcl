source $::env(ORFS_VARS)
set_thread_count $::env(NUM_CORES)
read_db $::env(BANK_BUILD)/5_route.odb

# extracted parasitics of the routed bank, in a session of its own so that
# the ECO session's router keeps the existing wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BANK_BUILD)/5_1_eco_before.spef
