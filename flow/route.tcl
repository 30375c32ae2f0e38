# Routing: global route, repair on routed estimates, detailed route
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

define_corners ss ff
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [concat $::env(DONT_USE) DFFHQx4_ASAP7_75t_*]

proc tool_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set out_dir [file dirname $::env(STAGE_OUT)]

# Signals on M2 to M7, clock trunks on M5 to M7, M8 and M9 left to the grid
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route. Overflow stops the run here, with the congested gcells in the report.
global_route -congestion_report_file $out_dir/route_congestion.rpt -guide_file $out_dir/route.guide
estimate_parasitics -global_routing

proc timing_summary {label} {
  foreach corner {ss ff} {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1]
      set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] : 0}]
      puts [format "%s: %s %s worst slack %.1f ps" $label $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst]]
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

timing_summary "global route"

# Repair on the routed estimates, then route the changed nets again
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
repair_hold_in_test_modes 5
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

timing_summary "global route, repaired"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout} -digits 1 \
  > $out_dir/groute_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out_dir/groute_hold_paths.rpt
write_db $out_dir/groute.odb

# Detailed routing starts only with setup within 5% of the period
set period [get_property [get_clocks clk] period]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_setup < -0.05 * $period} {
  error [format "setup misses by %.1f ps at global route, over 5%% of the period: detailed routing not started" \
    [expr {-$worst_setup}]]
}

detailed_route \
  -output_drc $out_dir/route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
set antenna_faults [check_antennas -report_file $out_dir/route_antenna.rpt]
puts "route: $antenna_faults antenna violations"
eval [tool_setting ROUTE_TOOL_CHECKS]

write_db $::env(STAGE_OUT)
write_def $out_dir/route.def
