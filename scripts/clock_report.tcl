# Core clock insertion delay and skew at the slow corner, in func mode
#
# Runs in openroad. LAYOUT_DEF is the layout; SPEF, if set, gives extracted
# parasitics, otherwise wires are estimated from the placement with clock
# wires on M5. Limits come from CLOCK_MAX_INSERTION_PS and CLOCK_MAX_SKEW_PS.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set insertion_limit [setting CLOCK_MAX_INSERTION_PS 350]
set skew_limit [setting CLOCK_MAX_SKEW_PS 80]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# Port budgets play no part here, so the constraints are read as before the
# tree, which spares the search for the mean arrival.
set ::clock_tree_built 0
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
if {[setting SPEF ""] ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Sinks: rising-edge registers of clk and the clock pins of the SRAM macros
set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
set register_count [llength $sinks]
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {clk wclk rclk}} {
      lappend sinks [get_pins "[$inst getName]/[[$pin getMTerm] getName]"]
      incr macro_count
    }
  }
}

# Late arrival of the rising clock edge at each sink, from the clk port
sta::find_timing
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set path [sta::vertex_worst_arrival_path_rf [$pin vertices] rise max]
  if {$path eq "NULL" || $path eq ""} {
    incr unclocked
    continue
  }
  lappend arrivals [list [$path arrival] [get_full_name $pin]]
}
if {$unclocked} {
  puts "clock report: $unclocked sinks see no clk edge"
}
if {![llength $arrivals]} {
  puts "clock report: no sink of clk found"
  exit 1
}

set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set insertion [sta::time_sta_ui $latest]
set skew [sta::time_sta_ui [expr {$latest - $earliest}]]

puts [format "clock report: %d register and %d macro clock pins of clk" $register_count $macro_count]
puts [format "clock report: earliest %.1f ps at %s" [sta::time_sta_ui $earliest] $earliest_pin]
puts [format "clock report: latest %.1f ps at %s" $insertion $latest_pin]
puts [format "clock report: mean %.1f ps" [sta::time_sta_ui $mean]]
puts [format "FIGURE clock_insertion_delay_ps %.1f" $insertion]
puts [format "FIGURE clock_skew_ps %.1f" $skew]

set failed 0
if {$insertion > $insertion_limit} {
  puts [format "clock report: FAIL insertion delay %.1f ps is over %s ps" $insertion $insertion_limit]
  set failed 1
}
if {$skew > $skew_limit} {
  puts [format "clock report: FAIL skew %.1f ps is over %s ps" $skew $skew_limit]
  set failed 1
}
if {$unclocked} {
  puts "clock report: FAIL unclocked sinks"
  set failed 1
}
if {!$failed} {
  puts "clock report: PASS"
}
exit $failed
