read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer [expr {[lsearch $::env(PICTURE_LAYERS) $layer] >= 0}]]
}
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / $::env(PICTURE_PIXELS)}] {*}$options $::env(PICTURE_PNG)
