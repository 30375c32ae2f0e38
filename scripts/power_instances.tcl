# Power of every instance over one activity window at the typical corner

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}

# Wires from extraction, from placement estimates, or none at all
if {$::env(POWER_SPEF) ne ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
  read_sdc $::env(POWER_SDC)
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_DEF) ne ""} {
  read_def $::env(POWER_DEF)
  read_sdc $::env(POWER_SDC)
  source $::env(POWER_RC)
  estimate_parasitics -placement
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
  read_sdc $::env(POWER_SDC)
}

puts [format "clk period %.3f ps" [expr {[[get_clocks clk] period] * 1e12}]]

# The tool caps a net's toggle rate at one over its slew. Before the clock tree is
# built, a clock gate drives hundreds of clock pins directly and its slew runs to
# nanoseconds, so the registers behind it would lose half their clock or more. Such
# nets take the slew of a built tree instead, before any activity is computed.
if {$::env(POWER_CLOCK_SLEW) ne ""} {
  set gated 0
  foreach gate [get_cells -filter "ref_name =~ $::env(POWER_GATE_CELLS)"] {
    foreach output [get_pins -of_objects $gate -filter "direction == output"] {
      set pins [get_pins -of_objects [get_nets -of_objects $output]]
      set_assigned_transition $::env(POWER_CLOCK_SLEW) $pins
      incr gated [llength $pins]
    }
  }
  puts "clock slew $::env(POWER_CLOCK_SLEW) ps on $gated pins"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

report_power -digits 6

# One line an instance: name, cell, internal, switching, leakage, total (W)
set scene [sta::parse_scene keys]
set out [open $::env(POWER_OUT).tmp w]
foreach inst [get_cells *] {
  puts $out "[get_full_name $inst] [get_property $inst ref_name] [sta::instance_power $inst $scene]"
}
close $out

# Registers' clock pins: toggle rate and slew as the tool takes them
set out [open $::env(POWER_OUT).clocks w]
foreach pin [all_registers -clock_pins] {
  puts $out "[get_full_name $pin] [lindex [get_property $pin activity] 0] [get_property $pin slew_max_rise]"
}
close $out
file rename -force $::env(POWER_OUT).tmp $::env(POWER_OUT)
puts "instances [llength [get_cells *]]"
