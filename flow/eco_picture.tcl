foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the DEF holds the changed nets alone, drawn over the cells on M2 to M4
set hidden {Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(PICTURE)
