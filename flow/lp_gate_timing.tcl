# Clock-gating checks in one mode at one corner: setup and hold at the enable
# and test enable of every clock gate, on a routed layout with its parasitics
# or a placement on estimated wires. Nothing is changed or written back.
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

# Enable pins of every clock gate
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  error "no clock gate in the design"
}
set enables [get_pins -of_objects $gates -filter "name == ENA || name == SE"]

set out $::env(TIMING_OUT)
file mkdir [file dirname $out]
set summary [open $out.summary w]
set line [format "gating %s %s: %d gates" $mode $corner [llength $gates]]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [find_timing_paths -path_delay $side -to $enables -sort_by_slack -group_path_count 1]
  if {[llength $worst] == 0} {
    append line [format ", %s no timed path" $check]
    continue
  }
  set ends [find_timing_paths -path_delay $side -to $enables -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  append line [format ", %s worst %.1f ps (%s), %d failing" $check [get_property [lindex $worst 0] slack] \
    [get_full_name [get_property [lindex $worst 0] endpoint]] [llength $ends]]
  report_checks -path_delay $side -to $enables -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $out.$check.rpt
}
puts $summary $line
close $summary
puts $line
