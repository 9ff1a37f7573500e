# Top grid

# Rails, straps and the top supply layer
# TopMetal2 lines stay at 5 um wide, so the wide-line spacing never applies between them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 60.48 -offset 15.12
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the queue SRAM supply pins on Metal5
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Drop TopMetal2 onto the instances' TopMetal1 pins
define_pdn_grid -name detector -macro -cells $::env(BLOCK_MASTER) -voltage_domains CORE
add_pdn_connect -grid detector -layers {TopMetal1 TopMetal2}
