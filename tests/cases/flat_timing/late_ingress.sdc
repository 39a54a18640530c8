source constraints/hmr_engine_func.sdc

# deliberate test bug: red and blue arrive 900 ps into the 960 ps cycle
set_input_delay -clock clk -max 900 [get_ports {red_tdata red_tvalid blu_tdata blu_tvalid}]
