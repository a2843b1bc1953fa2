# Fabric reset release in the timing models

# Time hresetn as an AHB input
# The mode constraints bound the reset ports to one core period and cut their
# hold. The bus releases hresetn on an hclk edge, so the models carry its setup
# and hold against hclk, which the top then checks. The arcs cover every
# register that takes hresetn, the reset synchronizer's first stage included.
unset_path_exceptions -setup -from [get_ports hresetn]
unset_path_exceptions -hold -from [get_ports hresetn]
set_input_delay {*}[at_mean_arrival hclk] -max 1100 [get_ports hresetn]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports hresetn]
