# Bank partition, at-speed capture mode

set clock_name core_clk
create_clock -name $clock_name -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# Capture keeps core_clk at the flops, since the top's clock multiplexer needs scan_en as well to switch.
set_case_analysis 1 [get_ports test_mode]
# Launch and capture pulses load the flops' functional inputs.
set_case_analysis 0 [get_ports scan_en]

array set bank_budget {
  request_in 300
  control_in 300
  fill_in 450
  bank_out 400
  test_in 555
  test_out 555
}
source constraints/tl1_bank/interface.sdc
