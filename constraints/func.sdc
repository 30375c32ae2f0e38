# Functional mode: search at 1 GHz
set constraints [file dirname [info script]]
set clk_period 1000
set shift_mode 0
set test_mode 0

source $constraints/clocks.sdc

# Functional mode: no test logic in the path
set_case_analysis 0 [get_ports test_mode]
# Scan enable stays low outside shift
set_case_analysis 0 [get_ports scan_en]

source $constraints/boundary.sdc
source $constraints/clk_ports.sdc
source $constraints/pclk_ports.sdc
source $constraints/tck_ports.sdc
source $constraints/scan_ports.sdc
source $constraints/crossings.sdc
