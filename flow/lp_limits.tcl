# Slew repaired on the routed layout with margin, ahead of the finish stage.
# Sign-off's extraction gave 58 pins of release 1.4's second layout up to 345.6 ps
# of slew at SS against the library's 320 ps, where the post-route repair had seen
# none over it, so this stage repairs every net to a lower limit and routes the
# changed nets again.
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
set_routing_layers -signal M2-M7 -clock M5-M7

proc tool_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_mode_scenes {ss ff}
foreach mode $::scene_modes {
  set_mode $mode
  set_max_transition $repair_max_slew [current_design]
}
set_mode func

eval [tool_setting ROUTED_EXTRACT]
scene_summary "limits before"

eval [tool_setting LIMITS_REPAIR]
scene_summary "limits repaired"

write_db $::env(STAGE_OUT)
