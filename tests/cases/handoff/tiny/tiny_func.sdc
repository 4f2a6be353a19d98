current_design tiny
create_clock -name clk -period 943 [get_ports {clk}]
source helper.tcl
