# Procedures shared by the layout stages

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Read the constraints with every object query made strict, so that a name
# that matches nothing stops the run instead of dropping the constraint.
proc read_constraints {{files {}} {mode {}}} {
  if {$files eq {}} {
    set files [concat $::env(FUNC_SDC) $::env(EXTRA_SDC)]
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [loose_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint query 'QUERY $args' matches nothing"
      }
      return $found
    }]
  }
  set status [catch {
    foreach sdc $files {
      if {$mode eq {}} {
        read_sdc $sdc
      } else {
        read_sdc -mode $mode $sdc
      }
    }
  } message]
  foreach query $queries {
    rename $query {}
    rename loose_$query $query
  }
  if {$status} {
    error $message
  }
}

# Unconstrained endpoints and unclocked registers stop the run. Endpoints
# named in expected (scan paths that the mode sets false) are let through.
# The full check goes to the report, where ports without a delay are listed.
proc check_constraints {report {expected {}}} {
  check_setup -verbose > $report
  check_setup -verbose -no_clock -generated_clocks > $report.clocks
  check_setup -verbose -unconstrained_endpoints > $report.endpoints
  set faults {}
  set stream [open $report.clocks]
  set text [read $stream]
  close $stream
  if {[regexp {Warning: There (is|are) \d+} $text]} {
    puts $text
    lappend faults "unclocked registers or unconnected generated clocks"
  }
  set expected [lmap name $expected {string map {\\ {}} $name}]
  set stream [open $report.endpoints]
  set open_ends {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [string map {\\ {}} $name] ni $expected} {
      lappend open_ends $name
    }
  }
  close $stream
  if {[llength $open_ends]} {
    puts "unconstrained endpoints: [join [lrange $open_ends 0 19] { }]"
    lappend faults "[llength $open_ends] unconstrained endpoints"
  }
  if {[llength $faults]} {
    error "constraints: [join $faults {, }], see $report"
  }
  puts "constraints: every endpoint constrained ([llength $expected] scan endpoints false in this mode)"
}

# Every supply pin on its net, and each net's grid in one piece
proc check_supplies {grid_built} {
  global_connect
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  if {$grid_built} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# Macros inside the core, on the manufacturing grid, placed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  set faults 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      puts "macro $name is not placed"
      incr faults
      continue
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name leaves the core"
      incr faults
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macros $name and [$other getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  return [llength $macros]
}

# The port that clocks a pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [lmap pin [$driver getITerms] \
      {expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set inputs [lmap pin $inputs {expr {[[$pin getMTerm] getName] eq "CLK" ? $pin : [continue]}}]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Hold in the test modes: shift times clk against pclk on one tester clock,
# and capture and mbist open the BIST registers' paths into the SRAM pins.
# A mode's constraints replace the last mode's, so func is read again at the
# end and stays the mode of the commands that follow.
proc repair_hold_in_test_modes {margin} {
  set constraints [file dirname $::env(FUNC_SDC)]
  foreach mode {shift capture mbist} {
    read_constraints [file join $constraints $mode.sdc] $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
    puts "hold repair in $mode mode"
    repair_timing -hold -hold_margin $margin
  }
  read_constraints {} func_final
  set_mode func_final
  set_propagated_clock [all_clocks]
}
