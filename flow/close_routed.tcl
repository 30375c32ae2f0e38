# Post-route closure of a speed grade: repair on extracted parasitics with every
# mode at both corners as scenes of one session, then leakage recovery
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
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

# Every mode at the slow and the fast corner
set ::clock_tree_built 1
read_mode_scenes {ss ff}

eval [tool_setting ROUTED_EXTRACT]
scene_summary "routed"

# Repair on extracted parasitics; changed nets are routed again
eval [tool_setting ROUTED_REPAIR]
scene_summary "repaired"

# Leakage recovery: each SLVT cell with slack to spare goes to LVT, and each of
# those on to RVT, where every scene keeps recovery_margin of setup slack
# through the cell. Hold only gains from a slower cell. Cells that were LVT
# before are left as repair chose them, and so are the clock gates, whose delay
# the tree was balanced with.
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

set slvt_cells [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  expr {[string match *_ASAP7_75t_SL $master] && ![string match ICG* $master] ? $inst : [continue]}
}]
foreach {from to} {SL L L R} {
  set tried 0
  set kept 0
  set candidates {}
  foreach inst $slvt_cells {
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
