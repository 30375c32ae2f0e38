# ECO on the finished layout: repair what extraction still shows, route the touched nets again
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
set_routing_layers -signal M2-M7 -clock M5-M7

set block [ord::get_db_block]
set out_dir [file dirname $::env(STAGE_OUT)]
set spef [file join $out_dir final.spef]
read_spef -corner ss $spef
read_spef -corner ff $spef

proc violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set limits [sta::max_slew_violation_count]
  return [list $setup $hold $limits]
}
lassign [violations] setup hold limits
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $limits]

# State of a cell and of a net, to find what the repair touched
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_state {net} {
  return [lsort [lmap pin [$net getITerms] {expr {"[[$pin getInst] getName]/[[$pin getMTerm] getName]"}}]]
}

# A clean layout is passed through unchanged
if {$setup < 0 || $hold < 0 || $limits > 0} {
  # What each cell and net looked like, so the touched nets can be found after
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_state $net]
    }
  }
  set fixed [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]

  remove_fillers
  global_route -start_incremental
  repair_design -case_ports
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  foreach inst $fixed {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Wires of nets whose pins were added, removed, resized or moved are drawn anew
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_state $net]}]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set inst_name [$inst getName]
      if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [cell_state $inst]} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: $touched nets to route again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out_dir/eco_drc.rpt
  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
} else {
  puts "eco: nothing to repair"
}

write_db $::env(STAGE_OUT)
write_def $out_dir/eco.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef -corner ss $out_dir/eco.spef
read_spef -corner ff $out_dir/eco.spef
lassign [violations] setup hold limits
puts [format "eco: after, setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $limits]
