# Layout picture from a DEF, placement by default
set def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$::env(PNR_DIR)/place.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$::env(PNR_DIR)/place.png"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def

save_image -width 800 $picture
