# Layout picture from a DEF, placement by default
set def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$::env(PNR_DIR)/place.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$::env(PNR_DIR)/place.png"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

# Macros, cells and the clock tree only. The M8/M9 mesh and the fillers
# would cover everything else.
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Reset Nets/Scan Nets/Analog
  "Instances/Physical/Fill cell" Layers/M8 Layers/M9 Layers/V7 Layers/V8}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1000 {*}$options $picture
