# Scan ports

source /opt/signoff/sdc.tcl

if {$shift_mode} {
    # Shift, and the slow capture cycles between shifts, run on one 10 ns tester
    # clock. The tester drives and strobes within half a cycle of its edge.
    set outside [at_mean_arrival clk]
    set tester_inputs [get_ports {scan_en scan_in* rst_n presetn}]
    set_input_delay {*}$outside -max 5000 $tester_inputs
    set_input_delay {*}$outside -min 0 $tester_inputs
    set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} else {
    # scan_in is driven and scan_out strobed only while shifting at 10 ns, which
    # the shift mode times. At speed scan_en is 0 and the chains carry no data.
    set_false_path -from [get_ports scan_in*]
    # Same reason as above: scan_out is not strobed at speed.
    set_false_path -to [get_ports scan_out*]
}
