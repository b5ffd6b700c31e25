utl::set_metrics_stage "kit_eco_extract__{}"
read_db $::env(KIT_ECO_START)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_kit_eco_start.spef
