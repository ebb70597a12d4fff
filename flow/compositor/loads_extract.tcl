source $::env(SCRIPTS_DIR)/load.tcl
set design [file rootname $::env(ECO_INPUT)]
load_design $design.odb 5_route.sdc

# EXTRACTION WITH HEADROOM
# Sign-off's slow corner takes the kit's nominal capacitance times 1.12. Scaled by a further 1 / 0.85,
# every driver over 85% of its capacitance limit at sign-off reads as a violation in the next session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor [expr {1.12 / 0.85}] -gndc_factor [expr {1.12 / 0.85}]
write_spef $::env(RESULTS_DIR)/${design}_loads.spef
