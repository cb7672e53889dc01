# Layout picture of one database, as the finish stage draws it: cells with the M5 and upper wiring and straps
# PICTURE_DB names the database and PICTURE_PNG the picture. PICTURE_HIDE, where given, lists the display
# controls to switch off in place of the lower layers.
read_db $::env(PICTURE_DB)
set ::env(QT_QPA_PLATFORM) offscreen
set hide [expr {[info exists ::env(PICTURE_HIDE)] ? $::env(PICTURE_HIDE) : {Layers/M1 Layers/M2 Layers/M3 Layers/M4 \
  Layers/V1 Layers/V2 Layers/V3 Layers/V4}}]
set hidden {}
foreach control $hide {
  lappend hidden -display_option [list $control false]
}
save_image -width 1100 {*}$hidden $::env(PICTURE_PNG)
