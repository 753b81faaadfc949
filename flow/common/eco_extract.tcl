# ============================================================================
# eco_extract.tcl  --  parasitics of a routed database for the ECO
# ============================================================================

# Extraction drops the detailed router's patches from the database, so it
# runs in a session of its own that writes nothing but the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
utl::info FLW 953 "ECO parasitics written"
