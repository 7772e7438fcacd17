# Small picture of one stage's DEF: engines, register files, cells and ports
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

# The display controls of the GUI do not apply without it, so the grid's top
# layers and the supply nets are left out here.
set options {}
foreach control {Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
