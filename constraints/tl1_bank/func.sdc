# Bank partition, functional mode

set clock_name core_clk
create_clock -name $clock_name -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports {test_mode scan_en}]

array set bank_budget {
  request_in 300
  control_in 300
  fill_in 450
  bank_out 400
  test_in 555
  test_out 555
}
source constraints/tl1_bank/interface.sdc
