# ============================================================================
# pdn.tcl -- correlator partition power grid, met1 rails and met4 straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The met4 straps are the block's supply pins. The top crosses them with its
# met5 straps and joins them in a macro grid.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met4

add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57

add_pdn_connect -grid core_grid -layers {met1 met4}
