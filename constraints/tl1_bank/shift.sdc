# Bank partition, scan shift mode

set clock_name test_clk
create_clock -name $clock_name -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# Shift selects test_clk in the top's clock multiplexer and the scan input of every flop.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Every port gets the top's shift budget of 4 ns plus 200 ps for the wire across the top.
array set bank_budget {
  request_in 4200
  control_in 4200
  fill_in 4200
  bank_out 4200
  test_in 4200
  test_out 4200
}
source constraints/tl1_bank/interface.sdc
