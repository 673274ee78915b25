foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros only: the supply mesh would hide them
set hidden {Nets/Power Nets/Ground Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V5 Layers/V6 Layers/V7 Layers/V8}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(PICTURE)
