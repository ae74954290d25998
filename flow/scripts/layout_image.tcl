# Layout picture of a stage of the level

read_db $::env(BUILD)/$::env(PICTURE_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
