# Top level, at-speed capture mode

set clock_name core_clk
create_clock -name $clock_name -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]
set idle_clock_port test_clk

# Capture keeps core_clk at the flops, since the clock multiplexer needs scan_en as well to switch.
set_case_analysis 1 [get_ports test_mode]
# Launch and capture pulses load the flops' functional inputs.
set_case_analysis 0 [get_ports scan_en]

array set top_budget {
  request 400
  texel 360
  l2 500
  test 455
}
source constraints/yambio_tl1/interface.sdc
