# The clock tree repaired in every mode at SS and FF, ahead of routing. The
# copy's tree stage repairs setup in func alone, and its hold repair in the test
# modes pads nets that the BIST observe paths share, which only capture times.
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
set_wire_rc -clock -layer M5
set_dont_use [concat $::env(DONT_USE) DFFHQx4_ASAP7_75t_*]
set_routing_layers -signal M2-M7 -clock M5-M7

set ::clock_tree_built 1
read_mode_scenes {ss ff}
estimate_parasitics -placement
scene_summary "tree"

# Setup in every mode, hold at FF, then setup again where hold padding cost it
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
check_macros
check_supplies 1

estimate_parasitics -placement
scene_summary "tree repaired"

write_db $::env(STAGE_OUT)
