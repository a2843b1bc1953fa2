# Clock crossings and asynchronous resets of the 1.2 GHz grade

# Bound the handshake crossings to one core period. The request, acknowledge and
# held data pass two-flop synchronizers, so only their latency is timed.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound the resets to one core period. Both enter through a synchronizer in
# their own domain, so they have no clock at the port. The raw hresetn also
# clears four flip-flops of the AHB slave, and make check-reset-release times its
# release there as an AHB input.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
