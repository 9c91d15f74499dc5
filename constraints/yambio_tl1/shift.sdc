# Top level, scan shift mode

set clock_name test_clk
create_clock -name $clock_name -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 27 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]
set idle_clock_port core_clk

# Shift selects test_clk in the clock multiplexer and the scan input of every flop.
set_case_analysis 1 [get_ports {test_mode scan_en}]

array set top_budget {
  request 4000
  texel 4000
  l2 4000
  test 4000
}
source constraints/yambio_tl1/interface.sdc
