# Detector grid

# Rails and instance supply straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 60.48 -offset 15.12
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAM supply pins on Metal5
# The macros' supply bars stand upright on Metal4, so horizontal Metal5 straps pick them up and carry them to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
