# Top outline
source $::env(TOP_OUTLINE)
set ::env(DIE_AREA) $top_die_area
set ::env(CORE_AREA) $top_core_area
puts "Floorplan: die $top_die_area, core $top_core_area"
