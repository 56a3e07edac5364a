# PLACED TOP
# Lanes, FIFOs and standard cells without the metal layers, 1600 pixels wide, the least at which the cells are drawn.
read_db $::env(RESULTS_DIR)/3_place.odb

set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] in {ROUTING CUT} } {
    lappend hidden -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -width 1600 {*}$hidden $::env(PICTURE)
