# Slew repaired on the routed layout with margin, ahead of the finish stage.
# Sign-off judges slew on every net, also on nets that a mode's constants hold,
# such as the wrappers' BIST select and the observe gates' enables, where the
# flow's timing propagates no edge. In the second layout run it found 58 pins
# there at up to 345.6 ps at SS against the library's 320 ps. This stage times
# the layout with the clocks alone, so no net is constant, and repairs every net
# to a lower limit before routing the changed nets again.
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# The slow corner alone, where slews are longest
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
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
read_constraints [list [file join [file dirname $::env(FUNC_SDC)] tree.sdc]]
set_propagated_clock [all_clocks]
set_max_transition $repair_max_slew [current_design]

eval [tool_setting ROUTED_EXTRACT]
report_check_types -max_slew -violators > [file dirname $::env(STAGE_OUT)]/limits_before.rpt

eval [tool_setting LIMITS_REPAIR]
report_check_types -max_slew -violators > [file dirname $::env(STAGE_OUT)]/limits_after.rpt

write_db $::env(STAGE_OUT)
