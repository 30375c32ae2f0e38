# Power of one activity window at the typical corner

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}

# Wires from the router's extraction, else from placement estimates
if {$::env(POWER_SPEF) ne ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
  read_sdc $::env(POWER_SDC)
  read_spef $::env(POWER_SPEF)
} else {
  read_def $::env(POWER_DEF)
  read_sdc $::env(POWER_SDC)
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

puts [format "clk period %.3f ps" [expr {[[get_clocks clk] period] * 1e12}]]

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

report_power -digits 6
