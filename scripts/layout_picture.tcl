# Layout picture of a routed database, for the run records
#
# Usage: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl
#        with PICTURE_DB (the database) and PICTURE_PNG (the picture) set.
# Physical-only instances (fill, taps) are hidden, so that cells and wires
# show.
foreach name {PICTURE_DB PICTURE_PNG} {
  if { ![info exists ::env($name)] } {
    error "layout_picture.tcl: $name is not set"
  }
}
read_db $::env(PICTURE_DB)
set ::picture_script {
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 1400 $::env(PICTURE_PNG)
}
gui::show $::picture_script false
