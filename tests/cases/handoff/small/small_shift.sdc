current_design small
create_clock -name clk -period 10000 [get_ports {clk}]
