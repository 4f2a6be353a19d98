current_design small
create_clock -name clk -period 943 [get_ports {clk}]
