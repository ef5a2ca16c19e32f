create_clock -name clk_core -period 12.5000 [get_ports {clk_core}]
set_max_transition 0.7500 [current_design]
