# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The supply pins are the TopMetal1 straps, which the top joins from TopMetal2.
# Metal1 rails and Metal5 straps both run east-west, so each joins the TopMetal1 straps directly.
# The Metal5 straps lie midway between two rails, or they would block the rails' via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -offset 20.79
# At a pitch of 50.4 um the drop on VDD was 1.52% against the plane's share of 1.5% (run P3).
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 37.8 -offset 18.9 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# BANK GRID
# The banks' supply pins VDD!, VDDARRAY! and VSS! run north-south on Metal4, so Metal5 straps cross them.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 37.8 -offset 18.9
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
