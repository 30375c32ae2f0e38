# Memory BIST at 1 GHz
set constraints [file dirname [info script]]
set clk_period 1000
set shift_mode 0
set test_mode 0

source $constraints/clocks.sdc

# MBIST runs in functional mode: no test logic in the path
set_case_analysis 0 [get_ports test_mode]
# Scan enable stays low outside shift
set_case_analysis 0 [get_ports scan_en]
# BIST on: each SRAM wrapper's registered bist_active is 1, so the
# macros see only the sequencer (QN of that register is 0).
set_case_analysis 0 [get_pins {u_*.u_test.active*/QN}]

source $constraints/boundary.sdc
source $constraints/clk_ports.sdc
source $constraints/pclk_ports.sdc
source $constraints/tck_ports.sdc
source $constraints/scan_ports.sdc
source $constraints/crossings.sdc
