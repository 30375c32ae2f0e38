# Placement picture from the DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PNR_DIR)/place.def
save_image -resolution 0.2 $::env(PNR_DIR)/place.png
