# Scan shift at 100 MHz
set constraints [file dirname [info script]]
set clk_period 10000
set shift_mode 1
set test_mode 1

source $constraints/clocks.sdc

# Scan test: reset synchronizers bypassed, so the tester drives the resets
set_case_analysis 1 [get_ports test_mode]
# The TAP is left out of scan and held reset throughout scan test
set_case_analysis 0 [get_ports trst_n]

source $constraints/boundary.sdc
source $constraints/clk_ports.sdc
source $constraints/pclk_ports.sdc
source $constraints/tck_ports.sdc
source $constraints/scan_ports.sdc
source $constraints/crossings.sdc
