# Fiber partition, functional mode

# Clock
create_clock -name clk -period 11.764 [get_ports clk]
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
# Hold scan mode off, as in normal operation
set_case_analysis 0 [get_ports scan_mode]
# Hold the BIST handover and strobes low. Every BIST check of the SRAMs is conditioned on the strobes, and memory test is not a timed mode.
set_case_analysis 0 [get_ports {mbist_en* mbist_men mbist_wen mbist_ren}]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Interface to the top's band registers
set band_inputs [get_ports {feed_* ctl_start ctl_count* cfg_req cfg_we cfg_addr* cfg_wdata* res_ack}]
set band_outputs [get_ports {ctl_busy ctl_ready cfg_rdata* res_req res_data* res_last mbist_dout*}]
set_input_delay {*}$outside -max 4.5 $band_inputs
set_input_delay {*}$outside -min -0.2 $band_inputs
set_output_delay {*}$outside -max 4.5 $band_outputs
set_output_delay {*}$outside -min -0.3 $band_outputs

# Reset from the top's reset tree
# The top releases rst_n from a clk register, so it is timed as a synchronous input, with recovery and removal at every register.
set_input_delay {*}$outside -max 4.5 [get_ports rst_n]
set_input_delay {*}$outside -min -0.2 [get_ports rst_n]

# Test ports wired from the top's pins through the spine
set test_inputs [get_ports {mbist_addr* mbist_din* mbist_bm* mbist_men mbist_wen mbist_ren mbist_en* mbist_sel* scan_in*}]
set_input_delay {*}$outside -max 7.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 7.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
