# Clock crossings and raw resets

# Every crossing between clk, pclk and tck goes through a two-flop synchronizer
# or is data held by a four-phase handshake, so we bound each to one core clock
# period to keep the held data ahead of its request, and drop the hold check.
# In shift, clk and pclk come from one tester clock and are timed together.
if {!$shift_mode} {
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1000
    # Asynchronous clocks, so hold between them means nothing
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    # Same bound for the configuration and enable going into the core
    set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1000
    # Asynchronous clocks, so hold between them means nothing
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# BIST start and status between the TAP and the core, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 1000
# tck is asynchronous to clk
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST status back to the TAP, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 1000
# tck is asynchronous to clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Outside test, rst_n, presetn and trst_n are asynchronous and meet only reset
# synchronizers, the RESULT_CUT synchronizer and the TAP's asynchronous clear.
# They get the same one-period bound and no hold check.
if {!$test_mode} {
    set raw_resets [get_ports {rst_n presetn trst_n}]
    # Each reset arrives at 0 on the clock it is synchronized to, so that the
    # bound below starts a path and the first synchronizer stages are timed.
    set_input_delay 0 -clock clk [get_ports rst_n]
    set_input_delay 0 -clock pclk [get_ports presetn]
    set_input_delay 0 -clock tck [get_ports trst_n]
    set_max_delay -ignore_clock_latency -from $raw_resets 1000
    # Asynchronous inputs, sampled only by synchronizers or an asynchronous clear
    set_false_path -hold -from $raw_resets
}
