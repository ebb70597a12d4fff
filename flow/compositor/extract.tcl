# Parasitics of the routed top for the repair that follows. Extraction rewrites the router's wires,
# which the router then cannot read back (DRT-1010), so it runs in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
