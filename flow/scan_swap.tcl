# Scan swap: DFFHQN flops of the clk and pclk domains become SDFH
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

read_kit
read_db $::env(STAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net on port $scan_enable_port"
}

set before 0.0
set after 0.0
set counts [dict create clk 0 pclk 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain ni {clk pclk}} {
    dict incr counts other
    continue
  }
  dict incr counts $domain

  # SDFH keeps QN, so the stored polarity is unchanged
  set scan_master [$db findMaster SDFHx${size}_$suffix]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set before [expr {$before + [$master getWidth] * [$master getHeight]}]
  set after [expr {$after + [$scan_master getWidth] * [$scan_master getHeight]}]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

set scale [expr {double($dbu) * $dbu}]
puts [format "scan swap: %d clk and %d pclk flops swapped, %d left plain, flop area %.1f to %.1f um2" \
  [dict get $counts clk] [dict get $counts pclk] [dict get $counts other] \
  [expr {$before / $scale}] [expr {$after / $scale}]]

# Measured cell area after the swap
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $scale}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $scale}]
puts [format "scan swap: %d cells with taps, %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_count $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

check_supplies 1

write_db $::env(STAGE_OUT)
