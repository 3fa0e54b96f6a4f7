# Congestion map of a placed DEF: OpenROAD's global router on the flow's routing layers, its routing
# heat map written as a table of gcells and as a picture. Runs under `openroad -gui`, which the heat
# map needs, with QT_QPA_PLATFORM=offscreen.
#   CONGESTION_DEF   the placed DEF
#   CONGESTION_CSV   the heat map, one row a gcell: x0, y0, x1, y1 (um) and usage (%)
#   CONGESTION_PNG   the picture: cells, macros and the heat map, no routing layers
#   CONGESTION_MACROS the macros' boxes (um), whose own blockages the map shows as full
source [file join [file dirname [info script]] setup.tcl]

read_kit_lefs
read_def $::env(CONGESTION_DEF)
set_layers

set out [open $::env(CONGESTION_MACROS) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [join [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]]]
  }
}
close $out

# the map is wanted even where gcells overflow, so the router reports overflow instead of stopping
global_route -allow_congestion -verbose

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list {Heat Maps/Routing Congestion} true]
gui::fit
save_image -width 800 {*}$options $::env(CONGESTION_PNG)
