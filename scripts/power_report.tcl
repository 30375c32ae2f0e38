# Power of one activity window: netlist or placed DEF, SDC and SAIF from the environment

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}

# A placed design gets wire loads from its placement, a bare netlist from pin loads alone
if {$::env(POWER_DEF) ne ""} {
  read_def $::env(POWER_DEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}

read_sdc $::env(POWER_SDC)

if {$::env(POWER_DEF) ne ""} {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

report_power -digits 6
