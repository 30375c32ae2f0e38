# Clock tree: gated branches from the root clock gates, then setup and hold repair
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

# Slow corner for setup, fast corner for hold
define_corners ss ff
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}
read_db $::env(STAGE_IN)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [concat $::env(DONT_USE) DFFHQx4_ASAP7_75t_*]

# The platform prices clock wire at 51 ohm/um against 19 on M5. The trunk
# is routed on M5 and above, so the tree is sized with M5's values.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7

# Options and steps of the router's own, given by the tool settings
proc tool_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir [file dirname $::env(STAGE_OUT)]

# Macro clock pins off the tree. The tree builder would give the SRAMs a
# macro tree of their own that runs well ahead of the flops and costs hold
# buffers, so they are hung on the register tree once it stands.
set macro_pins [dict create]
set macro_branch [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    set name [[$pin getMTerm] getName]
    if {$net ne "NULL" && ([[$pin getMTerm] getSigType] eq "CLOCK" || $name in {clk wclk rclk})} {
      dict lappend macro_pins $inst $name
      dict set macro_branch $inst [$net getName]
      $pin disconnect
    }
  }
}
puts "clock tree: [llength [concat {*}[dict values $macro_pins]]] macro clock pins set aside"

# Tree of LVT buffers. The router's own skew bound and tree options come
# from the tool settings, so this stays a plain OpenROAD command.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  {*}[tool_setting CTS_TOOL_ARGS]

# Leaf nets of a gated branch: clock nets below the gate that reach register pins
proc leaf_nets {gate_net} {
  set leaves {}
  set pending [list $gate_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set reaches_register 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set reaches_register 1
      } elseif {[string match BUF* [$master getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
    if {$reaches_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Each macro gets a clock buffer of its own beside its pins, fed from the net
# that feeds the nearest leaf buffer of its branch, so the macro is clocked
# at the level of the flops around it. A macro clock pin loads about 25 fF,
# which on a leaf net would slow every flop there.
set branches [dict create]
set macro_buffers 0
dict for {inst pins} $macro_pins {
  set net_name [dict get $macro_branch $inst]
  if {![dict exists $branches $net_name]} {
    dict set branches $net_name [leaf_nets [$block findNet $net_name]]
  }
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $branches $net_name] {
    lassign [[driver_of $leaf] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net on the branch of $net_name for [$inst getName]"
  }
  set leaf_driver [driver_of $best]
  set feed $best
  if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
    set feed [[$leaf_driver findITerm A] getNet]
  }
  set load_pins {}
  foreach pin_name $pins {
    [$inst findITerm $pin_name] connect $feed
    lappend load_pins [get_pins "[$inst getName]/$pin_name"]
  }
  # Just outside the macro halo, level with the pins
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set x [expr {double($pin_x) / $dbu + $side * 1.5}]
  set y [expr {double($pin_y) / $dbu}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $load_pins -location [list $x $y] \
    -buffer_name clkmacro_buf -net_name clkmacro_net
  incr macro_buffers
  puts [format "clock tree: %s (%s) fed from %s" [$inst getName] [join $pins {, }] [$feed getName]]
}
puts "clock tree: $macro_buffers macro clock buffers"
detailed_placement

# Port budgets now follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree balanced again with the macro buffers in, where the router offers it
eval [tool_setting POST_CTS_TOOL_STEP]

# Tree report before repair
report_clock_latency -clocks clk -digits 1
report_clock_skew -clocks clk -digits 1

# The tree builder resizes root gates, whose larger scan enable pins then
# load the scan_en tree, which only -case_ports repairs under func constraints
repair_design -case_ports

# Setup first, then hold, which pads the SRAM inputs in the macro channels
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
repair_hold_in_test_modes 10
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
check_macros
check_supplies 1

# Reports
estimate_parasitics -placement
report_design_area
foreach corner {ss ff} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_latency -clocks clk -digits 1
report_clock_skew -clocks clk -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout} -digits 1 \
  > $out_dir/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out_dir/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_limits.rpt

write_db $::env(STAGE_OUT)
write_def $out_dir/cts.def
