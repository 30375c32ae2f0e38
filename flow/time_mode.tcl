# Timing only, in one mode at one corner: a routed layout with its parasitics,
# or a placement on estimated wires with ideal clocks, under the mode's
# constraints as the environment sets them (CLK_PERIOD_PS for a speed grade).
# Nothing is changed or written back.
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [dict get {ss SLOW_LIBS tt TT_LIBS ff FAST_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
set routed [expr {$::env(SPEF) ne ""}]
set ::clock_tree_built $routed
read_constraints [file join $::env(SDC_DIR) $mode.sdc]
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Summary
set out $::env(TIMING_OUT)
file mkdir [file dirname $out]
set summary [open $out.summary w]
puts $summary "mode $mode, corner $corner, clk period [get_property [get_clocks clk] period] ps"
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $summary [format "%s worst slack %.1f ps, %d failing endpoints, total %.1f ps" $check \
    [get_property [lindex $worst 0] slack] [llength $ends] \
    [tcl::mathop::+ 0.0 {*}[lmap end $ends {get_property $end slack}]]]

  # Failing endpoints with their startpoints and clocks
  set stream [open $out.$check.txt w]
  puts $stream "# mode $mode, corner $corner, $check: slack_ps startpoint endpoint start_clock end_clock"
  foreach end $ends {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    puts $stream [format "%.1f %s %s %s %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [expr {$start_clock eq "" ? "-" : [get_full_name $start_clock]}] \
      [expr {$end_clock eq "" ? "-" : [get_full_name $end_clock]}]]
  }
  close $stream
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {fanout} \
    -digits 1 > $out.$check.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.limits.rpt

# Leakage of the standard cells at this corner, macros left out
sta::redirect_string_begin
report_power -digits 4
set power [sta::redirect_string_end]
set leakage 0.0
foreach group {Sequential Combinational Clock} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $power -> watts]} {
    error "no $group row in the power report"
  }
  set leakage [expr {$leakage + $watts}]
}
puts $summary [format "standard-cell leakage %.2f uW" [expr {$leakage * 1e6}]]
close $summary
puts [read [open $out.summary]]
