# Fiber partition, memory test timing

# Clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan off, so that the mux-D flops and clock gates are timed on their functional inputs only
set_case_analysis 0 [get_ports scan_en]
# Hold scan mode off, as memory test requires
set_case_analysis 0 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BIST inputs wired from the top's pins
# The handover and strobes are left free here, so that every BIST check of the SRAMs is timed. The top gives the
# memory-test controller 10.0 ns and the spine adds up to 2.30 ns, so 15.0 ns leaves the partition 34.65 ns.
set bist_inputs [get_ports {mbist_addr* mbist_din* mbist_bm* mbist_men mbist_wen mbist_ren mbist_en* mbist_sel*}]
set_input_delay {*}$outside -max 15.0 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs

# BIST read-back to the top's register
# The route to the top's read-back register does not shrink with a slower clock, so it keeps the functional figures.
set_output_delay {*}$outside -max 4.5 [get_ports mbist_dout*]
set_output_delay {*}$outside -min -0.3 [get_ports mbist_dout*]

# Interface to the top's band registers, with the functional figures
set band_inputs [get_ports {feed_* ctl_start ctl_count* cfg_req cfg_we cfg_addr* cfg_wdata* res_ack}]
set band_outputs [get_ports {ctl_busy ctl_ready cfg_rdata* res_req res_data* res_last}]
set_input_delay {*}$outside -max 4.5 $band_inputs
set_input_delay {*}$outside -min -0.2 $band_inputs
set_output_delay {*}$outside -max 4.5 $band_outputs
set_output_delay {*}$outside -min -0.3 $band_outputs

# Reset from the top's reset tree, timed as a synchronous input
set_input_delay {*}$outside -max 4.5 [get_ports rst_n]
set_input_delay {*}$outside -min -0.2 [get_ports rst_n]

# Scan ports, with the functional figures
set_input_delay {*}$outside -max 7.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 7.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
