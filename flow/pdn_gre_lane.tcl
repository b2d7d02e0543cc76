# LANE GRID
# The TopMetal1 stripes are the lane's supply pins, which the top reaches
# from its TopMetal2 straps.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# SRAM GRID
# The banks' supply pins run upright on Metal4, so Metal5 stripes cross them.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo {1.0 1.0}
add_pdn_stripe -grid banks -layer Metal5 -width 1.6 -pitch 15.12 -offset 5.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
