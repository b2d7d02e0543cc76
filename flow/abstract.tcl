source flow/open.tcl
open_stage 5_place

# The lane is not routed yet, so Metal2 and Metal3 are blocked by hand in
# this session. The top then sees every signal layer of the lane as taken and
# keeps TopMetal2 for its straps.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/views/$::env(DESIGN).lef
