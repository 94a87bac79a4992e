# ======================================================================
# pdn.tcl  Power grid of Mummichog-EQ
# ======================================================================

# ---------------------------------------------------------------- supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps,
# which are the block's supply pins. TopMetal2 is left to the chip.
# Rails and Metal5 stop at the keep-out's obstructions. Metal5 straps
# sit mid-row, between rails: on a rail of the other net they would
# block its via stacks to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.20 -pitch 75.60 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------- SRAM grid
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4 and the
# core grid never reaches them, so Metal5 straps cross each macro.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 15.12 -offset 3.78

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
