# Top level, functional mode

set clock_name core_clk
create_clock -name $clock_name -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]
set idle_clock_port test_clk

# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports {test_mode scan_en}]

array set top_budget {
  request 400
  texel 360
  l2 500
  test 455
}
source constraints/yambio_tl1/interface.sdc
