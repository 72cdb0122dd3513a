# ----------------------------------------------------------------------------
# layout_image.tcl : picture of the placed block from its DEF
# ----------------------------------------------------------------------------

source $::env(TECH_DIR)/cells.tcl
foreach lef [concat [list $tech_lef] $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Macros, keep-outs and cells; the supply grid and the upper layers would
# hide the cell density
set hidden {Nets/Power Nets/Ground Misc/Instances/Names}
foreach layer {M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options $::env(IMAGE)

# Wire demand estimated from the placement; cells are not drawn this small
lappend options -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true]
save_image -width 600 {*}$options $::env(CONGESTION_IMAGE)
