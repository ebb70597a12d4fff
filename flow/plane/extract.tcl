source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc

# EXTRACTION
# Extraction rewrites the router's wires into jogs that the router cannot read back (DRT-1010), so it
# runs in a session of its own ahead of the repair.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit's extraction rules are nominal. Sign-off takes their capacitance times 1.12 at the slow corner
# and 0.88 at the fast one, and read setup 0.49 ns worse than the nominal parasitics in the plane's run
# P7, so the repair reads the same scaled values.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/5_2_route_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/5_2_route_fast.spef
