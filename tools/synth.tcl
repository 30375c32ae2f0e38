# Synthesis of the engine at the slow corner
set top $::env(TOP)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# Libraries, standard cells first since the first sets the units
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Scan flops come in after the floorplan, and DFFHQx4 has no scan twin.
# Clock gates are only the ones the RTL instantiates.
set_dont_use $::env(DONT_USE)
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG*}
unset_dont_use {ICGx4_ASAP7_75t_R}

# Leakier twins cost more, which holds the SLVT share down
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Registers keep their names and polarity for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set params {}
if {[info exists ::env(CAND_DEPTH)] && $::env(CAND_DEPTH) ne ""} {
  set params [list -parameter CAND_DEPTH=$::env(CAND_DEPTH)]
}
read_rtl -top $top {*}$params {*}$::env(RTL_FILES)
foreach sdc [concat $::env(FUNC_SDC) $::env(EXTRA_SDC)] {
  read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_design_area

write_netlist -flat $out_dir/$top.v
