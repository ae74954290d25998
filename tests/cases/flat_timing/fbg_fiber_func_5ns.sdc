# Hand-written test input: the partition's functional constraints with clk tightened to 5 ns
source constraints/fbg_fiber_func.sdc
create_clock -name clk -period 5.0 [get_ports clk]
