create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

set_input_delay -clock clk -max 380 [get_ports d]
set_input_delay -clock clk -min 100 [get_ports d]
set_output_delay -clock clk -max 420 [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
