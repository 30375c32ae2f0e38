# Register clock gates placed by their registers, before the clock tree
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir [file dirname $::env(STAGE_OUT)]

# Registers behind each gate
# The tree builder balances a gate as a branch point: the gate's own clock
# pin is a sink of the tree above it, and its registers are the sinks of a
# subtree. That subtree is shortest with the gate at the middle of its
# registers, where global placement, which also weighs the enable's wire, need
# not put it. Root gates of whole units stay where placement put them.
proc register_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend sinks $inst
    }
  }
  return $sinks
}

set report [open $out_dir/clock_gates.txt w]
puts $report "# gate bits x_um y_um moved_um first_register"
set moved_total 0.0
set sizes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx2_ASAP7_75t_R"} {
    continue
  }
  set sinks [register_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    error "clock gate [$inst getName] drives no register"
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [$inst getLocation] old_x old_y
  set moved [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
  set moved_total [expr {$moved_total + $moved}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend sizes [llength $sinks]
  puts $report [format "%s %d %.2f %.2f %.2f %s" [$inst getName] [llength $sinks] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved [[lindex $sinks 0] getName]]
}
close $report
if {[llength $sizes] == 0} {
  error "no register clock gate in the design"
}
set sizes [lsort -integer $sizes]
puts [format "clock gates: %d, bits a gate %d to %d (median %d), %d bits, mean move %.1f um" \
  [llength $sizes] [lindex $sizes 0] [lindex $sizes end] [lindex $sizes [expr {[llength $sizes] / 2}]] \
  [tcl::mathop::+ {*}$sizes] [expr {$moved_total / [llength $sizes]}]]

detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUT)
write_def $out_dir/gates.def
write_verilog $out_dir/gates.v
