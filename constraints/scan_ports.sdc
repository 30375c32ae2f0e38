# Scan ports

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The tester drives and strobes within half of the 10 ns shift cycle. At speed
# scan_en is 0, so scan_in reaches nothing, but scan_out still carries the last
# flop of its chain and gets half the core cycle, as the streams do.
if {$shift_mode} {
    set scan_out_delay 5000
} else {
    set scan_out_delay 500
}
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# At speed scan_en is held at 0, so each chain's first flop takes D and never
# its SI pin. The SI setup and hold checks still stand in the timer, which does
# not disable them by the SE case value, so the tester's 5 ns arrival would fail
# a 1 ns cycle on a path that cannot carry data.
if {!$shift_mode} {
    set_false_path -from [get_ports scan_in*]
}

# Shift, and the slow capture cycles between shifts, run on one tester clock
if {$shift_mode} {
    set tester_inputs [get_ports {scan_en rst_n presetn}]
    set_input_delay {*}$outside -max 5000 $tester_inputs
    set_input_delay {*}$outside -min 0 $tester_inputs
}
