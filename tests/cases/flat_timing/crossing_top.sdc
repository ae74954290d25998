# Hand-written test input: constraints of the crossing top
create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports {rst_n d}]
set_output_delay 1.0 -clock clk [get_ports {q0 q1}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
