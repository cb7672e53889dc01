# Layout picture of one database, as the finish stage draws it: cells with the M5 and upper wiring and straps
# PICTURE_DB names the database and PICTURE_PNG the picture.
read_db $::env(PICTURE_DB)
set ::env(QT_QPA_PLATFORM) offscreen
set hidden {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1100 {*}$hidden $::env(PICTURE_PNG)
