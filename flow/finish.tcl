# Finish: fill, layout checks, final database, DEF, netlist and parasitics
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

proc tool_setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set block [ord::get_db_block]
set out_dir [file dirname $::env(STAGE_OUT)]

# Fill with plain fillers only. Decap cells dropped in after routing can sit
# too close to the wires already drawn over them.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# Layout checks
check_placement -verbose
check_macros
check_supplies 1
set antenna_faults [check_antennas -report_file $out_dir/final_antenna.rpt]
set wiring_faults [eval [tool_setting ROUTE_TOOL_CHECKS]]
drt::check_drc -output_file $out_dir/final_drc.rpt
set markers 0
if {[file exists $out_dir/final_drc.rpt]} {
  set stream [open $out_dir/final_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "finish: $markers router rule violations, $antenna_faults antenna violations"
set faults {}
if {$markers > 0} {
  lappend faults "$markers router rule violations"
}
if {$antenna_faults > 0} {
  lappend faults "$antenna_faults antenna violations"
}
if {[string is integer -strict $wiring_faults] && $wiring_faults > 0} {
  lappend faults "$wiring_faults wiring faults"
}

# Every cell but the fake SRAMs needs a layout in the cell GDS for the merge
set layouts {}
foreach gds $::env(CELL_GDS) {
  set stream [open $gds rb]
  foreach {match name} [regexp -all -inline {\x06\x06([A-Za-z0-9_]+)} [read $stream]] {
    dict set layouts $name 1
  }
  close $stream
}
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $layouts $name] && ![string match fake* $name] && $name ni $missing} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "cells without a layout in the cell GDS: [join $missing { }]"
}

# The DEF and the database are written before extraction, which drops the
# router's patches.
write_db $::env(STAGE_OUT)
write_def $out_dir/final.def
write_verilog -remove_cells $fillers $out_dir/final.v

# Extracted timing at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef -corner ss $out_dir/final.spef
read_spef -corner ff $out_dir/final.spef
foreach corner {ss ff} {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -clocks clk -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_limits.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout} -digits 1 \
  > $out_dir/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out_dir/final_hold_paths.rpt

# Faults stop the stage once the database and reports are written for diagnosis
if {[llength $faults]} {
  error "finish: [join $faults {, }]"
}
