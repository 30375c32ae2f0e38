# Launch-off-capture pulses at 1 GHz
set constraints [file dirname [info script]]
set clk_period 1000
set shift_mode 0
set test_mode 1

source $constraints/clocks.sdc

# Scan test: reset synchronizers bypassed, so the tester drives the resets
set_case_analysis 1 [get_ports test_mode]
# Scan enable has settled low before the launch pulse, so it is never timed at speed
set_case_analysis 0 [get_ports scan_en]
# The tester keeps both resets released through launch and capture, so reset
# paths are left to the slow cycles that the shift mode times.
set_case_analysis 1 [get_ports {rst_n presetn}]
# The TAP is left out of scan and held reset throughout scan test
set_case_analysis 0 [get_ports trst_n]

source $constraints/boundary.sdc
source $constraints/clk_ports.sdc
source $constraints/pclk_ports.sdc
source $constraints/tck_ports.sdc
source $constraints/scan_ports.sdc
source $constraints/crossings.sdc
