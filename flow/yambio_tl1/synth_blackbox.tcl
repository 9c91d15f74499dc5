# The hardened bank is a plain cell at the top, but slang keeps the bank's localparams on its black
# box instances, which the netlist reader then refuses. They go before synthesis.
setparam -unset RESPONSE_DEPTH t:tl1_bank
