# Power grid: rails, straps, bump mesh and macro grids
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

read_kit
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# Bump mesh. The first grid had one M8 and one M9 strap of each rail a bump
# pitch apart, and a bump's current crossed up to 30 um of 1.6 um strap on its
# way out: sign-off read 7.6% of drop on VDD and 9.3% on VSS against 2.4%.
# The mesh now carries each rail every mesh_pitch on both layers, so current
# spreads as in a sheet, over the table row as everywhere else.
set mesh_gap [expr {$mesh_pitch / 2.0}]
puts [format "grid: M8 and M9 straps of %.2f and %.2f um, each rail every %.2f um" $m8_width $m9_width $mesh_pitch]

# Core grid. In the channels between macros a rail's one M5 strap used to
# climb up to 10.8 um to its M6 strap, and the filter cells beside the Bloom
# pair dropped 18 mV on VSS at the search power. M6 and M7 at half their first
# pitch cut that to 9 mV.
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4.0}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4.0}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_gap - $m8_width}] -offset [expr {$mesh_gap / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_gap - $m9_width}] -offset [expr {$mesh_gap / 2.0}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays break the V6 and V8 spacing rules without these pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grids: M5 straps over the M4 supply pins, joined to the core M6 straps
set macro_masters [lsort -unique [lmap inst [$block getInsts] \
  {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]]
define_pdn_grid -name macros -macro -cells $macro_masters -starts_with POWER \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $::env(PNR_DIR)/pdn_failed_vias.rpt

check_supplies 1

write_db $::env(STAGE_OUT)
