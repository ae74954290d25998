# Layout picture of the placed level

read_db $::env(BUILD)/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
