# Post-route closure of a speed grade: repair on extracted parasitics with every
# mode at both corners as scenes of one session, then leakage recovery
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set ss_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set ff_libs [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [concat $::env(DONT_USE) DFFHQx4_ASAP7_75t_*]
set_routing_layers -signal M2-M7 -clock M5-M7

proc tool_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set block [ord::get_db_block]
set out_dir [file dirname $::env(STAGE_OUT)]
set rcx_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Scenes: the cts and route stages repair setup in func alone and leave the
# test modes' own paths (BIST observe registers in capture) untimed after their
# hold repair, so here every mode is a scene at the slow and the fast corner.
set ::clock_tree_built 1
set modes {func capture mbist shift}
set constraints [file dirname $::env(FUNC_SDC)]
foreach mode $modes {
  read_constraints [list [file join $constraints $mode.sdc]] $mode
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
  define_scene ${mode}_ss -mode $mode -liberty $ss_libs
  define_scene ${mode}_ff -mode $mode -liberty $ff_libs
}
set_mode func

# Worst slack of every scene, SLVT share and leakage
proc scene_summary {label} {
  foreach mode $::modes {
    foreach corner {ss ff} {
      set scene ${mode}_$corner
      set late [find_timing_paths -path_delay max -scene $scene -sort_by_slack -group_path_count 1]
      set early [find_timing_paths -path_delay min -scene $scene -sort_by_slack -group_path_count 1]
      puts [format "%s: %-11s setup %7.1f ps  hold %7.1f ps" $label $scene \
        [get_property [lindex $late 0] slack] [get_property [lindex $early 0] slack]]
    }
  }
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
    }
  }
  puts [format "%s: %d cells, RVT %.2f%%, LVT %.2f%%, SLVT %.2f%%" $label $cells \
    {*}[lmap vt {R L SL} {expr {100.0 * [dict get $counts $vt] / $cells}}]]
}

eval [tool_setting ROUTED_EXTRACT]
scene_summary "routed"

# Repair on extracted parasitics; changed nets are routed again
eval [tool_setting ROUTED_REPAIR]
scene_summary "repaired"

# Leakage recovery: each SLVT cell with slack to spare goes to LVT, and each of
# those on to RVT, where every scene keeps recovery_margin of setup slack
# through the cell. Hold only gains from a slower cell.
proc worst_slack_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach {from to} {SL L L R} {
  set tried 0
  set kept 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp "^(.*)_ASAP7_75t_${from}\$" $master -> base] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      set slack [worst_slack_through $inst]
      if {$slack >= $recovery_margin} {
        lappend candidates [list $inst $base $slack]
      }
    }
  }
  foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    lassign $candidate inst base
    set name [$inst getName]
    set old_master [[$inst getMaster] getName]
    if {[get_lib_cells -quiet */${base}_ASAP7_75t_$to] eq ""} {
      continue
    }
    incr tried
    replace_cell $name ${base}_ASAP7_75t_$to
    if {[worst_slack_through $inst] < $recovery_margin} {
      replace_cell $name $old_master
    } else {
      incr kept
    }
  }
  puts [format "leakage recovery: %s to %s, %d of %d cells with %.0f ps to spare changed" \
    $from $to $kept $tried $recovery_margin]
}
scene_summary "recovered"

write_db $::env(STAGE_OUT)
