# Read-back of the hand-off views in the tools an integrator uses
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl

set top $::env(TOP)
set views $::env(HANDOFF_DIR)
set check_dir $views/check
file mkdir $check_dir
set corner_libs [dict create ss $::env(SLOW_LIBS) tt $::env(TT_LIBS) ff $::env(FAST_LIBS)]

# Model against flat timing: every figure agrees within the larger of these
set tolerance_ps 5.0
set tolerance_share 0.02

# A few ports of every interface
set sampled_inputs {
  flash_rsp_valid flash_rsp_data[0] flash_rsp_data[255] flash_rsp_slot[2] flash_rsp_last flash_req_ready
  code_rsp_valid code_rsp_data[0] code_rsp_data[127] code_req_ready
  query_tvalid query_tdata[0] query_tdata[127] query_tlast result_tready
  apb_psel apb_penable apb_pwrite apb_paddr[11] apb_pwdata[15]
  tap_tms tap_tdi
}
set sampled_outputs {
  flash_req_valid flash_req_data[0] flash_req_data[34] flash_rsp_ready
  code_req_valid code_req_id[0] code_req_id[31] code_rsp_ready
  query_tready result_tvalid result_tdata[0] result_tdata[63] result_tlast
  apb_prdata[0] apb_prdata[31] apb_pready apb_pslverr
  tap_tdo scan_out[0]
}

# The clock that a sampled port is timed on
proc port_clock {port} {
  switch -glob $port {
    apb_* { return pclk }
    tap_* { return tck }
    default { return clk }
  }
}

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

proc port_bits {ports} {
  set count 0
  foreach port $ports {
    lassign $port direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      incr count [expr {abs($high - $low) + 1}]
    } else {
      incr count
    }
  }
  return $count
}

# The sign-off's port driver and load, and every sampled port at 0 against
# its clock, so that the worst path through a port gives its arc
proc port_constraints {inputs outputs} {
  set clocks [lmap clock [all_clocks] {get_full_name $clock}]
  set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clocks ? [continue] : $port}
  }]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_load 4 [all_outputs]
  foreach port $inputs {
    set_input_delay 0 -clock [port_clock $port] [get_ports $port]
  }
  foreach port $outputs {
    set_output_delay 0 -clock [port_clock $port] [get_ports $port]
  }
}

# Setup and hold time at an input pin, the latest and earliest clock to output
# delay at an output pin (ps), as a Liberty model states them. A search frees
# the path ends of the one before, so each is read at once.
proc port_times {inputs outputs} {
  set times {}
  foreach port $inputs {
    set values {}
    foreach side {max min} {
      set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $side] 0]
      if {$end eq ""} {
        break
      }
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      lappend values [expr {1e12 * ($side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin)}]
    }
    dict set times $port [expr {[llength $values] == 2 ? $values : {}}]
  }
  foreach port $outputs {
    set values {}
    foreach side {max min} {
      set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
      if {$end eq ""} {
        break
      }
      lappend values [expr {1e12 * ([$end data_arrival_time] - [launch_time $end])}]
    }
    dict set times $port [expr {[llength $values] == 2 ? $values : {}}]
  }
  return $times
}

# Time of the clock edge that launched the path, from its tag
proc launch_time {end} {
  if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
    error "readback: no launching clock in the tag of [get_full_name [$end pin]]"
  }
  return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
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
    set ports [port_bits [netlist_ports $views/$top.v]]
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

  block {
    # Netlist and SPEF together, then the flat timing of the sampled ports
    set corner $::env(CORNER)
    foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/$top.spef
    set annotation [captured {report_parasitic_annotation -report_unannotated}]
    puts $annotation
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      error "readback: no annotation report"
    }
    if {$unannotated || $partial} {
      error "readback: $unannotated drivers without parasitics and $partial in part"
    }

    # The func constraints as signed off, less the port delays, drivers and
    # loads that port_constraints sets
    set source [open $views/${top}_func.sdc]
    set sdc [open $check_dir/flat_$corner.sdc w]
    set derates {}
    foreach line [split [read $source] \n] {
      if {[regexp {^set_(input_delay|output_delay|driving_cell|load) } $line]} {
        continue
      }
      if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
        dict set derates $side $value
      }
      puts $sdc $line
    }
    close $source
    close $sdc
    read_sdc $check_dir/flat_$corner.sdc
    port_constraints $sampled_inputs $sampled_outputs

    set clocks [concat {*}[lmap clock [all_clocks] {list [get_full_name $clock] [get_property $clock period]}]]
    set capacitances {}
    foreach port $sampled_inputs {
      set report [captured {report_net -digits 4 $port}]
      if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> capacitance]} {
        error "readback: no capacitance for $port"
      }
      dict set capacitances $port $capacitance
    }
    set record [open $check_dir/flat_$corner.txt w]
    puts $record [list clocks $clocks derates $derates capacitances $capacitances \
      times [port_times $sampled_inputs $sampled_outputs]]
    close $record

    # Once: each mode's constraints resolve on this netlist, every name found,
    # and the netlist with supplies links to the same cells
    if {$corner eq "ss"} {
      foreach mode {func shift capture mbist} {
        read_constraints $views/${top}_$mode.sdc $mode
        set_mode $mode
        set periods [lmap clock [all_clocks] {format "%s %g" [get_full_name $clock] [get_property $clock period]}]
        puts "readback: ${top}_$mode.sdc, clocks [join $periods {, }]"
      }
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
    # The corner's Liberty model in a wrapper that passes every port through
    set corner $::env(CORNER)
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
    read_liberty $views/${top}_$corner.lib
    set ports [netlist_ports $views/$top.v]
    set names [lmap port $ports {lindex $port 2}]
    set wrapper [open $check_dir/wrapper.v w]
    puts $wrapper "module ${top}_wrapper ([join $names {, }]);"
    foreach port $ports {
      lassign $port direction range name
      puts $wrapper "  $direction $range $name;"
    }
    puts $wrapper "  $top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $check_dir/wrapper.v
    link_design ${top}_wrapper

    # The chip's view: the block's clocks at its pins and the same derates
    set stream [open $check_dir/flat_$corner.txt]
    set flat [read $stream]
    close $stream
    foreach {clock period} [dict get $flat clocks] {
      create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    dict for {side value} [dict get $flat derates] {
      set_timing_derate -$side $value
    }
    port_constraints $sampled_inputs $sampled_outputs
    set times [port_times $sampled_inputs $sampled_outputs]

    # Compare
    set faults {}
    set rows {}
    foreach port [concat $sampled_inputs $sampled_outputs] {
      set kinds [expr {$port in $sampled_inputs ? {setup hold} : {late early}}]
      set model [dict get $times $port]
      set block [dict get $flat times $port]
      if {![llength $model] || ![llength $block]} {
        lappend faults "$port: no path in the [expr {[llength $model] ? {flat timing} : {model}}]"
        continue
      }
      foreach kind $kinds model_value $model block_value $block {
        set difference [expr {$model_value - $block_value}]
        set allowed [expr {max($::tolerance_ps, $::tolerance_share * abs($block_value))}]
        set verdict [expr {abs($difference) <= $allowed ? "ok" : "MISMATCH"}]
        lappend rows [format "%-20s %-6s %9.1f %9.1f %7.1f  %s" $port $kind $model_value $block_value $difference $verdict]
        if {$verdict ne "ok"} {
          lappend faults "$port $kind: model [format %.1f $model_value] ps, flat [format %.1f $block_value] ps"
        }
      }
    }
    foreach port $sampled_inputs {
      set model_value [get_property [get_lib_pins ${top}_$corner/$top/$port] capacitance]
      set block_value [dict get $flat capacitances $port]
      set difference [expr {$model_value - $block_value}]
      set verdict [expr {abs($difference) <= max(0.05, $::tolerance_share * $block_value) ? "ok" : "MISMATCH"}]
      lappend rows [format "%-20s %-6s %9.3f %9.3f %7.3f  %s" $port cap_ff $model_value $block_value $difference $verdict]
      if {$verdict ne "ok"} {
        lappend faults "$port capacitance: model [format %.3f $model_value] fF, flat [format %.3f $block_value] fF"
      }
    }

    set table [open $check_dir/compare_$corner.txt w]
    puts $table [format "%-20s %-6s %9s %9s %7s" port arc model flat diff]
    puts $table [join $rows \n]
    close $table
    puts [join $rows \n]
    if {[llength $faults]} {
      puts [join $faults \n]
      error "readback: [llength $faults] arcs of ${top}_$corner.lib disagree with the flat timing"
    }
    puts "readback: ${top}_$corner.lib agrees with the flat timing at [llength $rows] figures"
  }

  default {
    error "readback: unknown step $::env(READBACK_STEP)"
  }
}
