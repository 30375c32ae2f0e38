# Placement: global placement, scan stitching by location, repair and legalization
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

read_kit
read_db $::env(STAGE_IN)
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [concat $::env(DONT_USE) DFFHQx4_ASAP7_75t_*]
set_routing_layers -signal M2-M7 -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir [file dirname $::env(STAGE_OUT)]

# First global placement
global_placement -timing_driven -skip_io -density $place_density
write_db $out_dir/gplace.odb

# Before stitching, only the open scan inputs may be unconstrained
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {[string match SDFH* [[$inst getMaster] getName]] && [$si getNet] eq "NULL"} {
    lappend open_scan_inputs "[$inst getName]/SI"
  }
}
check_constraints $::env(PNR_DIR)/gplace_check_setup.rpt $open_scan_inputs

# Scan flops and their domains
set scan_enable [$block findNet $scan_enable_port]
set raw_resets {rst_n presetn trst_n}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain $x $y]
}

# A first synchronizer stage samples another clock or a raw reset
proc first_stage {inst domain} {
  global raw_resets
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach port [$net getBTerms] {
    if {[$port getName] in $raw_resets} {
      return 1
    }
  }
  foreach pin [$net getITerms] {
    set driver [$pin getInst]
    if {[$pin isOutputSignal] && [[$driver getMaster] isSequential]} {
      set clock [$driver findITerm CLK]
      if {$clock ne "NULL" && [clock_root $clock] ne $domain} {
        return 1
      }
    }
  }
  return 0
}

# Chains by location: columns of equal count across, then equal groups up each column
set flop_count [llength $flops]
set columns [expr {int(sqrt($scan_chains))}]
set per_column [expr {$scan_chains / $columns}]
set by_x [lsort -integer -index 2 $flops]
set chains {}
set taken 0
for {set column 0} {$column < $columns} {incr column} {
  set column_end [expr {($column + 1) * $flop_count / $columns}]
  set column_flops [lsort -integer -index 3 [lrange $by_x $taken [expr {$column_end - 1}]]]
  set column_taken 0
  set column_size [llength $column_flops]
  for {set group 0} {$group < $per_column} {incr group} {
    set group_end [expr {($group + 1) * $column_size / $per_column}]
    lappend chains [lrange $column_flops $column_taken [expr {$group_end - 1}]]
    set column_taken $group_end
  }
  set taken $column_end
}

# Each chain runs up its west half and back down its east half, so both
# ends are near the south edge. The clk flops come first, then the pclk
# ones, so a chain changes domain at most once.
proc order_chain {members} {
  set xs [lsort -integer [lmap member $members {lindex $member 2}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set ordered {}
  foreach domain {clk pclk} {
    set west {}
    set east {}
    foreach member $members {
      if {[lindex $member 1] ne $domain} {
        continue
      }
      if {[lindex $member 2] < $middle} {
        lappend west $member
      } else {
        lappend east $member
      }
    }
    lappend ordered {*}[lsort -integer -index 3 $west] {*}[lsort -integer -decreasing -index 3 $east]
  }
  return $ordered
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

set ordered_chains [lmap chain $chains {order_chain $chain}]

# Scan ports in order along the south edge, matched to chains by their ends
proc ports_by_x {pattern} {
  global block
  set ports {}
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      lassign [$port getFirstPinLocation] found x y
      lappend ports [list [$port getName] $x]
    }
  }
  return [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]
}
set ordered_chains [lsort -integer -command {apply {{a b} {
  expr {[lindex $a 0 2] - [lindex $b 0 2]}
}}} $ordered_chains]
set scan_inputs [ports_by_x {scan_in\[*\]}]
set scan_outputs [ports_by_x {scan_out\[*\]}]

set lockups 0
set index 0
set scan_endpoints $scan_outputs
set lengths {}
foreach chain $ordered_chains {
  # No chain ends on a first synchronizer stage
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k > 0} {incr k -1} {
    set member [lindex $chain $k]
    if {![first_stage [lindex $member 0] [lindex $member 1]]} {
      break
    }
  }
  if {$k != $last} {
    set chain [concat [lrange $chain 0 [expr {$k - 1}]] [lrange $chain [expr {$k + 1}] end] [list [lindex $chain $k]]]
  }

  set previous [port_net [lindex $scan_inputs $index]]
  set previous_domain ""
  set previous_inst ""
  foreach member $chain {
    lassign $member inst domain x y
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # Lockup latch, open while the launching clock is low, beside the last launching flop
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$index"]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${index}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    set si [$inst findITerm SI]
    if {$previous_inst eq ""} {
      lappend scan_endpoints "[$inst getName]/SI"
    }
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
    set previous_domain $domain
    set previous_inst $inst
  }
  # Chain i runs from scan_in[i] to scan_out[i], whatever the output pin order
  set port [$block findBTerm [string map {scan_in scan_out} [lindex $scan_inputs $index]]]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach pin [$old getITerms] {
      set tie [$pin getInst]
      if {[llength [lmap p [$tie getITerms] {expr {[$p isOutputSignal] && [$p getNet] ne "NULL" ? $p : [continue]}}]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {![catch {$old getName}]} {
      odb::dbNet_destroy $old
    }
  }
  lappend lengths [llength $chain]
  incr index
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: %d flops in %d chains of %d to %d (spread %.2f%%), %d lockup latches" \
  $flop_count [llength $lengths] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $lockups]
if {$longest - $shortest > 0.02 * $longest} {
  error "scan chain lengths differ by more than 2%"
}

# Supplies of the new cells, then a second placement with the chains in
global_connect
global_placement -timing_driven -skip_io -incremental -density $place_density

# Every switching port gets a buffer of its own beside the pin
buffer_ports -inputs -outputs

# Repair: scan_en is held by case analysis, so its tree needs -case_ports
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -case_ports
set scan_enable_loads [llength [$scan_enable getITerms]]
puts "scan: scan_en drives $scan_enable_loads pins after buffering"

# Setup repair on placement estimates, ahead of the clock tree
repair_timing -setup -setup_margin $setup_margin

detailed_placement
improve_placement
check_placement -verbose
check_macros
check_supplies 1
check_constraints $::env(PNR_DIR)/place_check_setup.rpt $scan_endpoints

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout} -digits 1 \
  > $::env(PNR_DIR)/place_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $::env(PNR_DIR)/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(PNR_DIR)/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PNR_DIR)/place_limits.rpt

set vt_counts [dict create R 0 L 0 SL 0]
set placed 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr placed
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr vt_counts $vt
  }
}
puts [format "cells: %d placed without taps, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $placed \
  {*}[lmap vt {R L SL} {expr {100.0 * [dict get $vt_counts $vt] / $placed}}]]

# Congestion, from a trial route of a copy
check_routability -report_file $::env(PNR_DIR)/place_congestion.rpt

write_db $::env(STAGE_OUT)
write_def $out_dir/place.def
write_verilog $out_dir/place.v
