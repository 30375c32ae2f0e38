# Placement of a speed grade repaired in every mode at the slow corner, on
# estimated wires with ideal clocks, ahead of the clock tree
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [concat $::env(DONT_USE) DFFHQx4_ASAP7_75t_*]
set_routing_layers -signal M2-M7 -clock M4-M7

set ::clock_tree_built 0
read_mode_scenes {ss}
estimate_parasitics -placement
scene_summary "placed"

# Setup in every mode, then legal places for what repair added or resized
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies 1

estimate_parasitics -placement
scene_summary "repaired"

write_db $::env(STAGE_OUT)
