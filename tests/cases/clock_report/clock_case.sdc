create_clock -name clk -period 960 [get_ports clk]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
