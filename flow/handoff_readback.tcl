# Read-back of the hand-off views in the tools an integrator uses
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl

set top $::env(TOP)
set views $::env(HANDOFF_DIR)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$views/check"}]
file mkdir $check_dir
set corner_libs [dict create ss $::env(SLOW_LIBS) tt $::env(TT_LIBS) ff $::env(FAST_LIBS)]

# Model against flat timing: every figure agrees within the larger of these,
# and every input capacitance within tolerance_ff
set tolerance_ps 5.0
set tolerance_share 0.02
set tolerance_ff 0.05

# Paths read to each end. An end with this many may hide a port or an edge,
# so it stops the check instead of passing.
set path_limit 16

# Port declarations of the netlist, as {direction range name}
proc netlist_ports {netlist} {
  set stream [open $netlist]
  set ports {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $stream
  return $ports
}

# Every port bit, as {direction name}
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      set step [expr {$high >= $low ? -1 : 1}]
      for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend bits [list $direction "$name\[$bit\]"]
      }
    } else {
      lappend bits [list $direction $name]
    }
  }
  return $bits
}

# Commands of an SDC file, continuation lines joined
proc sdc_commands {file} {
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  return [lmap line [split $text \n] {
    expr {[regexp {^\s*(#|$)} $line] ? [continue] : [regsub -all {\s+} [string trim $line] " "]}
  }]
}

# Input pins that a constant on a driver reaches through buffers and inverters,
# each with the value it gets there and its cell
proc constant_loads {driver value} {
  if {[sta::object_type $driver] eq "Port"} {
    set net [get_nets [get_full_name $driver]]
  } else {
    set net [get_nets -of_objects $driver]
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    set output [get_pins -of_objects $instance -filter "direction == output"]
    if {[regexp {^(BUF|HB)} $cell] && [llength $output] == 1} {
      lappend loads {*}[constant_loads $output $value]
    } elseif {[regexp {^INV} $cell] && [llength $output] == 1} {
      lappend loads {*}[constant_loads $output [expr {1 - $value}]]
    } else {
      lappend loads [list $pin $value $cell]
    }
  }
  return $loads
}

# OpenSTA passes no clock edge through a clock gate whose enable the case
# analysis holds, even where it holds it open and the gate passes every edge.
# So a port constant that holds a gate open is set on the port's loads instead,
# through buffers and inverters, with the enables of the gates that it holds
# open left out. Returns how many enables were left out.
proc free_open_gates {commands} {
  set freed 0
  foreach command $commands {
    if {![regexp {^set_case_analysis (0|1) \[get_ports \{?([^\]\}]+)\}?\]$} $command -> value name]} {
      continue
    }
    set port [get_ports $name]
    set loads [constant_loads $port $value]
    set open [lmap load $loads {
      lassign $load pin held cell
      expr {[regexp {^ICG} $cell] && [string match */ENA [get_full_name $pin]] && $held == 1 ? $pin : [continue]}
    }]
    if {![llength $open]} {
      continue
    }
    unset_case_analysis $port
    foreach load $loads {
      lassign $load pin held cell
      if {[lsearch -exact $open $pin] < 0} {
        set_case_analysis $held $pin
      }
    }
    incr freed [llength $open]
  }
  return $freed
}

# The clock and edge of each port's delays in a resolved SDC, as a dict of
# port to a list of {direction clock edge}
proc delay_clocks {commands} {
  set clocks {}
  foreach command $commands {
    if {![regexp {^set_(input|output)_delay } $command -> direction]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock]} {
      error "readback: a port delay without a clock: $command"
    }
    set edge [expr {[string match "* -clock_fall *" $command] ? "fall" : "rise"}]
    foreach port [regexp -all -inline {get_ports \{[^\}]+\}} $command] {
      set name [string range $port 11 end-1]
      if {[list $direction $clock $edge] ni [lookup $clocks $name {}]} {
        dict lappend clocks $name [list $direction $clock $edge]
      }
    }
  }
  return $clocks
}

# Commands that name only clocks and ports, which the chip can give the model
# in the same words
proc boundary_commands {commands} {
  lmap command $commands {
    if {![regexp {^(create_clock|set_propagated_clock|set_timing_derate|set_case_analysis|set_false_path|set_max_delay|set_min_delay|set_multicycle_path) } $command]
        || [regexp {get_(pins|cells|nets|lib_cells)} $command]} {
      continue
    }
    set command
  }
}

# Sign-off's driver and load on every port, and each port at 0 against the
# clocks of its delays, so that the worst path through a port gives its arcs
proc port_constraints {clocks} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
  }]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_load 4 [all_outputs]
  dict for {port delays} $clocks {
    foreach delay $delays {
      lassign $delay direction clock edge
      set fall [expr {$edge eq "fall" ? "-clock_fall" : ""}]
      set_${direction}_delay 0 -clock $clock {*}$fall -add_delay [get_ports $port]
    }
  }
}

# Clock, edge and time that launched the path, from its tag. A bound from a
# port can also start a path with no clock, at time 0.
proc launch_edge {end} {
  if {[regexp {^\S+ \S+ [v^](?:min|max) unclocked } [[$end path] tag]]} {
    return {none rise 0.0}
  }
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
    error "readback: no launching clock in the tag of [get_full_name [$end pin]]: [[$end path] tag]"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $clock $edge [[sta::find_clock $clock] time $edge]]
}

# Every arc through each port (ps), keyed by {port kind edge clock clock_edge}.
# An input gives setup and hold against each capturing clock edge, data
# rising and falling at the pin. An output gives the latest and earliest delay
# from each launching clock edge, rising and falling at the pin. Each figure is
# the worst over the path ends, read as a Liberty arc states it: setup is the
# data arrival less the capturing register's clock latency plus its setup
# time, and hold the reverse. A bound from a port that ends where no register
# clocks it (a gate whose output case analysis holds) goes to ::unclocked.
proc take_end {end direction} {
  set end_pin [get_full_name [$end pin]]
  set side [$end min_max]
  set start [[$end path] start_path]
  lassign [launch_edge $end] launch_clock launch_edge launch_time
  set arrival [expr {1e12 * ([$end data_arrival_time] - $launch_time)}]
  if {$direction eq "input"} {
    set port [get_full_name [$start pin]]
    set edge [expr {[$start edge] in {^ rise} ? "rise" : "fall"}]
    set capture [$end target_clk_edge]
    if {$capture eq "NULL" || $capture eq ""} {
      dict set ::unclocked [list $port $side $edge] $end_pin
      return
    }
    set clock [get_full_name [$capture clock]]
    set clock_edge [expr {[$capture transition] eq "^" ? "rise" : "fall"}]
    set latency [expr {1e12 * [$end target_clk_delay]}]
    set margin [expr {1e12 * [$end margin]}]
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
    set worse [expr {$value > [lookup $::times [list $port $kind $edge $clock $clock_edge] -1e30]}]
  } else {
    set port $end_pin
    set edge [expr {[[$end path] edge] in {^ rise} ? "rise" : "fall"}]
    set clock $launch_clock
    set clock_edge $launch_edge
    set kind [expr {$side eq "max" ? "late" : "early"}]
    set value $arrival
    # A crossing bound (set_max_delay -ignore_clock_latency) times the data
    # from the launching register's clock pin, and a Liberty arc from the
    # block's clock pin always carries the tree, so the path's own arrival,
    # which counts the tree, is taken instead
    if {[$end is_path_delay]} {
      set value [expr {1e12 * ([[$end path] arrival] - $launch_time)}]
    }
    set current [lookup $::times [list $port $kind $edge $clock $clock_edge] {}]
    set worse [expr {$current eq "" || ($side eq "max" ? $value > $current : $value < $current)}]
  }
  if {$worse} {
    dict set ::times [list $port $kind $edge $clock $clock_edge] $value
  }
}

# One search covers all inputs and one all outputs, path_limit paths to each
# end. Where an end has that many, the ports before it are searched again one
# by one, each edge with the worst path to every end.
proc port_times {} {
  set ::times {}
  set ::unclocked {}
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
  foreach direction {input output} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $inputs -path_delay min_max \
        -group_path_count 10000000 -endpoint_path_count $::path_limit]
    } else {
      set ends [find_timing_paths -to [all_outputs] -path_delay min_max \
        -group_path_count 10000000 -endpoint_path_count $::path_limit]
    }
    set counts {}
    foreach end $ends {
      dict incr counts [list [get_full_name [$end pin]] [$end min_max]]
      take_end $end $direction
    }
    set crowded [lsort -unique [lmap {key count} $counts {
      expr {$count >= $::path_limit ? [lindex $key 0] : [continue]}
    }]]
    if {![llength $crowded]} {
      continue
    }
    if {$direction eq "output"} {
      error "readback: [llength $crowded] outputs with $::path_limit paths or more, [lindex $crowded 0] first"
    }
    set starts [lsort -unique [lmap pin [get_fanin -to [get_pins $crowded] -startpoints_only -flat] {
      expr {[get_full_name $pin] in [lmap port $inputs {get_full_name $port}] ? [get_full_name $pin] : [continue]}
    }]]
    puts "readback: [llength $crowded] ends with $::path_limit paths or more, [llength $starts] inputs searched one by one"
    foreach port $starts {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max \
            -group_path_count 10000000 -endpoint_path_count 1] {
          take_end $end input
        }
      }
    }
  }
  return $::times
}

# Output of a report as text
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {file text} {
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
}

proc lookup {dictionary key default} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

# Index of the brace that closes the group opening after start
proc group_end {text start} {
  set depth 0
  set index [string first "\{" $text $start]
  while {$index >= 0} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
    incr index
  }
  error "readback: unbalanced group"
}

switch $::env(READBACK_STEP) {
  lef {
    # Abstract in a database with the kit's LEFs, against the routed layout
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_lef $views/$top.lef
    read_def $::env(LAYOUT_DEF)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      error "readback: $top.lef has no macro $top"
    }

    set faults {}
    if {[$master getType] ne "BLOCK"} {
      lappend faults "class [$master getType], not BLOCK"
    }
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      lappend faults "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
    }

    # Signal pins: one for each netlist port, each exactly as the layout draws it
    set ports [llength [port_bits [netlist_ports $views/$top.v]]]
    set signal_pins 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal_pins
      set name [$pin getName]
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        lappend faults "pin $name is no port of the layout"
        continue
      }
      set drawn [lsort [lmap bpin [$port getBPins] {
        lmap box [$bpin getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
      }]]
      set abstract [lsort [lmap mpin [$pin getMPins] {
        lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
      }]]
      if {$drawn ne $abstract} {
        lappend faults "pin $name is $abstract, the layout has $drawn"
        continue
      }
      foreach shape [concat {*}$abstract] {
        lassign $shape layer x0 y0 x1 y1
        set on_side [expr {$x0 == [$die xMin] || $x1 == [$die xMax]}]
        set on_end [expr {$y0 == [$die yMin] || $y1 == [$die yMax]}]
        if {!($on_side && $layer eq $::pin_layer_hor) && !($on_end && $layer eq $::pin_layer_ver)} {
          lappend faults "pin $name on $layer at ($x0 $y0 $x1 $y1) is off the outline or on the wrong layer"
        }
      }
    }
    if {$signal_pins != $ports} {
      lappend faults "$signal_pins signal pins for $ports netlist ports"
    }

    # Supply pins: the M8 and M9 straps of each rail
    foreach {name use} {VDD POWER VSS GROUND} {
      set pin [$master findMTerm $name]
      if {$pin eq "NULL" || [$pin getSigType] ne $use} {
        lappend faults "no $name pin of use $use"
        continue
      }
      set drawn {}
      foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
            lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      set abstract [concat {*}[lmap mpin [$pin getMPins] {
        lmap box [$mpin getGeometry] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
      }]]
      if {[lsort $drawn] ne [lsort $abstract]} {
        lappend faults "$name pin has [llength $abstract] shapes, the layout [llength $drawn] straps on M8 and M9"
      }
      puts "readback: $name, [llength $abstract] shapes on M8 and M9"
    }

    # Obstructions on M1 to M7, none above
    set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
      lappend faults "obstructions on $blocked, not on M1 to M7"
    }

    set dbu [$block getDbUnitsPerMicron]
    puts "readback: $top.lef, [expr {double([$master getWidth]) / $dbu}] x [expr {double([$master getHeight]) / $dbu}] um,\
      $signal_pins signal pins for $ports ports, obstructions on [join $blocked {, }]"
    if {[llength $faults]} {
      puts [join [lrange $faults 0 19] \n]
      error "readback: [llength $faults] faults in $top.lef"
    }
  }

  sdc {
    # One mode's file as handed off, read strictly on the netlist with one
    # corner's libraries. A warning of the read is a fault as well, because a
    # timer that warns on a driving cell drops it and times the port without.
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$views/${top}_$mode.sdc"}]
    foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    read_verilog $views/$top.v
    link_design $top

    sta::redirect_string_begin
    set status [catch {read_constraints $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set faults [regexp -all -inline -line {^.*\m(?:[Ww]arning|[Ee]rror)\M.*$} $text]
    if {$status} {
      lappend faults "read stopped: $message"
    }
    if {[llength $faults]} {
      puts [join [lrange $faults 0 19] \n]
      error "readback: [llength $faults] warnings or errors reading [file tail $sdc] at [string toupper $corner]"
    }

    # The clk period of the mode, 10 ns in shift and the grade's elsewhere
    set clock [get_clocks -quiet clk]
    if {$clock eq ""} {
      error "readback: [file tail $sdc] has no clock clk"
    }
    set period [get_property $clock period]
    if {abs($period - $::env(CLK_PERIOD)) > 1e-3} {
      error "readback: clk in [file tail $sdc] has a period of $period ps, not $::env(CLK_PERIOD) ps"
    }
    set drivers [llength [regexp -all -inline -line {^set_driving_cell } [read_text $sdc]]]
    set periods [lmap clock [all_clocks] {format "%s %g" [get_full_name $clock] [get_property $clock period]}]
    puts "readback: [file tail $sdc] reads at [string toupper $corner] without a warning,\
      $drivers driving cells, clocks [join $periods {, }]"
  }

  flat {
    # The routed netlist and its SPEF at one corner, timed in one mode
    set mode $::env(MODE)
    set corner $::env(CORNER)
    sta::set_thread_count $::env(THREADS)
    foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/$top.spef
    set annotation [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      error "readback: no annotation report"
    }
    if {$unannotated || $partial} {
      puts $annotation
      error "readback: $unannotated drivers without parasitics and $partial in part"
    }
    puts "readback: $top.spef annotates every driver at [string toupper $corner]"

    # The mode's constraints as signed off, less the clock uncertainty and the
    # port delays, drivers and loads that port_constraints sets. A Liberty arc
    # leaves the uncertainty out, and the chip adds its own.
    set commands [sdc_commands $views/${top}_$mode.sdc]
    set kept [lmap command $commands {
      expr {[regexp {^set_(input_delay|output_delay|driving_cell|load|clock_uncertainty) } $command] ? [continue] : $command}
    }]
    write_text $check_dir/flat_${mode}_$corner.sdc [join $kept \n]\n
    read_constraints $check_dir/flat_${mode}_$corner.sdc
    puts "readback: [free_open_gates $kept] clock gate enables held open by the case analysis left free"
    set clocks [delay_clocks $commands]
    port_constraints $clocks

    set bits [port_bits [netlist_ports $views/$top.v]]
    set capacitances {}
    foreach bit $bits {
      lassign $bit direction port
      if {$direction ne "input"} {
        continue
      }
      set report [captured {report_net -digits 4 $port}]
      if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> capacitance]} {
        error "readback: no capacitance for $port"
      }
      dict set capacitances $port $capacitance
    }
    set times [port_times]
    write_text $check_dir/flat_${mode}_$corner.txt [list boundary [boundary_commands $commands] \
      clocks $clocks capacitances $capacitances times $times unclocked $::unclocked]\n
    puts "readback: flat timing of $mode mode at [string toupper $corner], [dict size $times] arcs through [llength $bits] ports"

    # Once: the netlist with supplies links to the same cells
    if {$mode eq "func" && $corner eq "ss"} {
      set cells [llength [get_cells *]]
      read_verilog $views/${top}_pg.v
      link_design $top
      if {[llength [get_cells *]] != $cells} {
        error "readback: ${top}_pg.v has [llength [get_cells *]] instances, $top.v $cells"
      }
      puts "readback: ${top}_pg.v links with the same $cells instances"
    }
  }

  model {
    # One mode's Liberty model at one corner, in a wrapper that passes every
    # port through, timed as the flat netlist was
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "${mode}_$corner"}]
    set model [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$views/${top}_${mode}_$corner.lib"}]
    sta::set_thread_count $::env(THREADS)
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
    read_liberty $model
    if {![regexp {library\s*\(\s*"?([^")\s]+)} [string range [read_text $model] 0 2000] -> library]} {
      error "readback: no library name in $model"
    }
    set ports [netlist_ports $views/$top.v]
    set names [lmap port $ports {lindex $port 2}]
    set wrapper "module ${top}_wrapper ([join $names {, }]);\n"
    foreach port $ports {
      lassign $port direction range name
      append wrapper "  $direction $range $name;\n"
    }
    append wrapper "  $top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);\nendmodule\n"
    write_text $check_dir/wrapper_$label.v $wrapper
    read_verilog $check_dir/wrapper_$label.v
    link_design ${top}_wrapper

    # The chip's view: the block's clocks at its pins, the same derates,
    # exceptions and case values on ports, and the same port constraints
    set flat [read_text $check_dir/flat_${mode}_$corner.txt]
    foreach command [dict get $flat boundary] {
      eval $command
    }
    port_constraints [dict get $flat clocks]
    set bits [port_bits $ports]
    set times [port_times]

    # Compare, arc by arc, with an arc on one side alone a fault
    set faults {}
    set rows {}
    set compared_ports {}
    set worst 0.0
    set worst_arc "none"
    set flat_times [dict get $flat times]
    foreach key [lsort -unique [concat [dict keys $times] [dict keys $flat_times]]] {
      lassign $key port kind edge clock clock_edge
      set arc "$port $kind $edge from $clock $clock_edge"
      if {![dict exists $times $key]} {
        lappend faults "$arc: no arc in the model, flat [format %.1f [dict get $flat_times $key]] ps"
        lappend rows [format "%-22s %-5s %-4s %-4s %-4s %9s %9.1f %7s  %s" {*}$key - [dict get $flat_times $key] - "NO MODEL ARC"]
        continue
      }
      if {![dict exists $flat_times $key]} {
        lappend faults "$arc: no path in the flat timing, model [format %.1f [dict get $times $key]] ps"
        lappend rows [format "%-22s %-5s %-4s %-4s %-4s %9.1f %9s %7s  %s" {*}$key [dict get $times $key] - - "NO FLAT PATH"]
        continue
      }
      set model_value [dict get $times $key]
      set flat_value [dict get $flat_times $key]
      set difference [expr {$model_value - $flat_value}]
      set allowed [expr {max($::tolerance_ps, $::tolerance_share * abs($flat_value))}]
      set verdict [expr {abs($difference) <= $allowed ? "ok" : "MISMATCH"}]
      lappend rows [format "%-22s %-5s %-4s %-4s %-4s %9.1f %9.1f %+7.1f  %s" {*}$key $model_value $flat_value $difference $verdict]
      if {$verdict ne "ok"} {
        lappend faults "$arc: model [format %.1f $model_value] ps, flat [format %.1f $flat_value] ps"
      }
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc $arc
      }
      dict set compared_ports $port 1
    }
    set arcs [llength $rows]

    # Bounds that end at no register have no Liberty arc, in the flat timing
    # as in the model
    dict for {key pin} [dict get $flat unclocked] {
      lassign $key port side edge
      lappend rows [format "%-22s %-5s %-4s %-4s %-4s %9s %9s %7s  %s" $port bound $edge - - - - - "ends at $pin, no register"]
    }
    dict for {key pin} $::unclocked {
      lappend faults "[join $key]: the model has a bound to $pin that no register clocks"
    }
    set worst_ff 0.0
    dict for {port flat_value} [dict get $flat capacitances] {
      set pin [get_lib_pins -quiet $library/$top/$port]
      if {$pin eq ""} {
        lappend faults "$port: no pin in the model"
        continue
      }
      set model_value [get_property $pin capacitance]
      set difference [expr {$model_value - $flat_value}]
      set verdict [expr {abs($difference) <= $::tolerance_ff ? "ok" : "MISMATCH"}]
      lappend rows [format "%-22s %-5s %-4s %-4s %-4s %9.3f %9.3f %+7.3f  %s" $port cap_ff - - - $model_value $flat_value $difference $verdict]
      if {$verdict ne "ok"} {
        lappend faults "$port capacitance: model [format %.3f $model_value] fF, flat [format %.3f $flat_value] fF"
      }
      if {abs($difference) > abs($worst_ff)} {
        set worst_ff $difference
      }
      dict set compared_ports $port 1
    }

    set header [format "%-22s %-5s %-4s %-4s %-4s %9s %9s %7s" port arc edge clk clk_e model flat diff]
    write_text $check_dir/compare_$label.txt "$header\n[join $rows \n]\n"
    set summary [format "%-8s %-6s %5d %6d %4d %+7.1f  %s  %+.3f" $mode [string toupper $corner] \
      [dict size $compared_ports] $arcs [dict size [dict get $flat capacitances]] $worst $worst_arc $worst_ff]
    puts "readback: $summary"
    if {[llength $faults]} {
      puts [join [lrange $faults 0 29] \n]
      error "readback: [llength $faults] arcs of [file tail $model] disagree with the flat timing"
    }
    write_text $check_dir/summary_$label.txt $summary\n
    puts "readback: [file tail $model] agrees with the flat timing at $arcs arcs of [dict size $compared_ports] ports"
  }

  plant {
    # A faulty copy of a model for the seen-to-fail runs: 20 ps on every
    # value of one setup arc, or one hold arc taken out
    set text [read_text $::env(MODEL_LIB)]
    set fault $::env(PLANT)
    set port [expr {$fault eq "shift" ? "flash_rsp_data\[0\]" : "code_req_ready"}]
    set type [expr {$fault eq "shift" ? "setup_rising" : "hold_rising"}]
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
      error "readback: no pin $port in $::env(MODEL_LIB)"
    }
    set pin_end [group_end $text $start]
    set group [string first "timing() \{" $text $start]
    while {$group >= 0 && $group < $pin_end} {
      set group_stop [group_end $text $group]
      set body [string range $text $group $group_stop]
      if {[string match "*timing_type : $type;*" $body]} {
        break
      }
      set group [string first "timing() \{" $text $group_stop]
    }
    if {$group < 0 || $group >= $pin_end} {
      error "readback: no $type arc on $port"
    }
    if {$fault eq "shift"} {
      set shifted ""
      set rest $body
      while {[regexp -indices {values\(([^)]*)\)} $rest -> span]} {
        lassign $span first last
        append shifted [string range $rest 0 [expr {$first - 1}]]
        set numbers [regsub -all {[0-9.eE+-]+} [string range $rest $first $last] {[expr {\0 + 20}]}]
        append shifted [subst -nobackslashes -novariables $numbers]
        set rest [string range $rest [expr {$last + 1}] end]
      }
      set body $shifted$rest
    } else {
      set body ""
    }
    write_text $::env(PLANTED) [string replace $text $group $group_stop $body]
    puts "readback: $::env(PLANTED) has the $type arc of $port [expr {$fault eq "shift" ? "moved by 20 ps" : "taken out"}]"
  }

  default {
    error "readback: unknown step $::env(READBACK_STEP)"
  }
}
