# Floorplan: outline, macros, pins and taps
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

read_kit
read_verilog $::env(STAGE_IN)
link_design $::env(TOP)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell area as it will be after the scan swap
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  incr cell_count
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set area [area_um2 [$db findMaster SDFHx${size}_$suffix]]
  }
  set scan_area [expr {$scan_area + $area}]
}

# Outline from utilization and aspect ratio, taps counted in
set site [[[$db findMaster $tap_master] getLib] findSite asap7sc7p5t]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set tap_area [area_um2 [$db findMaster $tap_master]]
set tap_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($scan_area + $macro_area + $tap_count * $tap_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_width [expr {$core_height * $aspect_ratio}]
  set tap_count [expr {int($core_height / $row_height * ($core_width / (2.0 * $tap_distance) + 6))}]
}
set rows [expr {2 * int(ceil($core_height / $row_height / 2.0))}]
set sites [expr {int(ceil($core_width / $site_width))}]

# The outline was frozen with the RTL. The derived size is still printed, so a
# netlist that has drifted from it shows, but the frozen rows and sites stand.
if {[info exists frozen_rows]} {
  puts [format "outline: derived %d rows of %d sites, frozen %d rows of %d sites" $rows $sites $frozen_rows $frozen_sites]
  set rows $frozen_rows
  set sites $frozen_sites
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]

puts [format "outline: %d cells, %.1f um2 (%.1f um2 after scan swap), macros %.1f um2, taps about %.1f um2" \
  $cell_count $cell_area $scan_area $macro_area [expr {$tap_count * $tap_area}]]
puts [format "outline: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$core_space + $core_width}] [expr {$core_space + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc size_of {master_name} {
  global dbu
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Pins sit on the west edge in R0, so the left macro of a pair is mirrored
# (MY) and both face the channel between them.
proc place_pair {left right x y width channel} {
  global core_x0 core_y0 site_width row_height
  set x [snap $x $site_width $core_x0]
  set y [snap $y $row_height $core_y0]
  set x_right [snap [expr {$x + $width + $channel}] $site_width $core_x0]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  if {$right ne ""} {
    place_macro -macro_name [$right getName] -location [list $x_right $y] -orientation R0
  }
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set tables [macros_of $table_master]
set blooms [macros_of $bloom_master]
set reorders [macros_of $reorder_master]
lassign [size_of $table_master] table_width table_height
lassign [size_of $bloom_master] bloom_width bloom_height
lassign [size_of $reorder_master] reorder_width reorder_height

# Bloom pair in the north-west, flush with the north edge
set group_x [expr {$core_x0 + $west_setback}]
set bloom_y [expr {$core_y1 - $bloom_height}]
place_pair [lindex $blooms 0] [lindex $blooms 1] $group_x $bloom_y $bloom_width $pair_channel
set bloom_pair_width [expr {2 * $bloom_width + $pair_channel}]

# Reorder group below it, set back from the west edge for the flash port registers
set reorder_y $bloom_y
foreach {left right} $reorders {
  set reorder_y [expr {$reorder_y - $group_gap - $reorder_height}]
  place_pair $left $right $group_x $reorder_y $reorder_width $pair_channel
}

# Table pairs one channel below the north edge, between the Bloom pair and the east edge
set pair_width [expr {2 * $table_width + $pair_channel}]
set pair_count [expr {([llength $tables] + 1) / 2}]
set row_width [expr {$pair_count * $pair_width + ($pair_count - 1) * $group_gap}]
set free_width [expr {$core_x1 - $group_x - $bloom_pair_width - $row_width}]
if {$free_width < 2 * $group_gap || $reorder_y < $core_y0} {
  error [format "macros do not fit: %.1f um left beside the table row, reorder group ends at %.1f um" $free_width $reorder_y]
}
set table_x [expr {$group_x + $bloom_pair_width + $free_width / 2.0}]
set table_y [expr {$core_y1 - $north_channel - $table_height}]
foreach {left right} $tables {
  place_pair $left $right $table_x $table_y $table_width $pair_channel
  set table_x [expr {$table_x + $pair_width + $group_gap}]
}
set table_x0 [expr {$group_x + $bloom_pair_width + $free_width / 2.0}]
set table_x1 [expr {$table_x - $group_gap}]

foreach macro [concat $tables $blooms $reorders] {
  $macro setPlacementStatus FIRM
}
set macro_count [check_macros]
puts "macros: $macro_count placed"

# Pins by edge
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}
set clk_x [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer_ver -location [list $clk_x 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names flash_*] -region left:*
set_io_pin_constraint -pin_names [port_names code_*] -region top:[format %.2f-%.2f $table_x0 $table_x1]
set_io_pin_constraint -pin_names [concat [port_names query_*] [port_names result_*]] -region right:*
set south [concat [port_names apb_*] [port_names tap_*] [port_names scan_*] \
  [port_names {rst_n pclk presetn tck trst_n test_mode}]]
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
  -corner_avoidance $core_space -min_distance 2 -min_distance_in_tracks

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Checks
check_supplies 0
check_constraints $::env(PNR_DIR)/floorplan_check_setup.rpt

set tap_area_placed 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set tap_area_placed [expr {$tap_area_placed + $tap_area}]
  }
}
puts [format "outline: utilization %.1f%% with scan flops, taps %.1f um2" \
  [expr {100.0 * ($scan_area + $macro_area + $tap_area_placed) / ($core_width * $core_height)}] $tap_area_placed]

write_db $::env(STAGE_OUT)
