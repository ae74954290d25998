# BIST test clock at 100 MHz

# Redefine clk at 10 ns, which keeps its uncertainty and port budgets and leaves the 15.0 ns BIST input budget
# longer than the period
create_clock -name clk -period 10.0 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
