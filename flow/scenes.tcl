# Every mode as a scene at each corner, for the speed grade's own stages. The
# cts and route stages repair setup in func alone, and after their test-mode
# hold repair the later commands time a mode without a scene, so paths that
# only a test mode opens (the BIST observe registers in capture) go unrepaired.

set scene_modes {func capture mbist shift}

# Each mode's constraints and its scenes, once the libraries of both corners
# and the database are read
proc read_mode_scenes {corners} {
  set constraints [file dirname $::env(FUNC_SDC)]
  foreach mode $::scene_modes {
    read_constraints [list [file join $constraints $mode.sdc]] $mode
  }
  foreach mode $::scene_modes {
    set_mode $mode
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    foreach corner $corners {
      set libs [dict get {ss SLOW_LIBS ff FAST_LIBS} $corner]
      define_scene ${mode}_$corner -mode $mode -liberty [concat $::env($libs) $::env(MACRO_LIBS)]
    }
  }
  set_mode func
  set ::scene_corners $corners
}

# Worst slack of every scene, the threshold-voltage shares and the leakage
proc scene_summary {label} {
  foreach mode $::scene_modes {
    foreach corner $::scene_corners {
      set scene ${mode}_$corner
      set late [find_timing_paths -path_delay max -scene $scene -sort_by_slack -group_path_count 1]
      set early [find_timing_paths -path_delay min -scene $scene -sort_by_slack -group_path_count 1]
      puts [format "%s: %-11s setup %7.1f ps  hold %7.1f ps" $label $scene \
        [get_property [lindex $late 0] slack] [get_property [lindex $early 0] slack]]
    }
  }
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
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

  # Standard-cell leakage in func at SS
  sta::redirect_string_begin
  report_power -scene func_ss -digits 4
  set power [sta::redirect_string_end]
  set leakage 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $power -> watts]} {
      error "no $group row in the power report"
    }
    set leakage [expr {$leakage + $watts}]
  }
  puts [format "%s: standard-cell leakage %.1f uW at SS" $label [expr {$leakage * 1e6}]]
}
