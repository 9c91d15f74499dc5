# Bank clock for writing its timing views
# The views carry no driving cell and no derate, since the top applies its own to the block.

create_clock -name core_clk -period 909 [get_ports clk]

# Every arc of the views includes the routed tree's insertion delay.
set_propagated_clock [get_clocks core_clk]
