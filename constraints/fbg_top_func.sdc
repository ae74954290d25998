# Subsystem top, functional mode

# Clocks
# axi_clk is exactly twice the clk period, with coinciding rising edges. 23.529 ns would leave a 1 ps window on every path between them.
create_clock -name clk -period 11.764 [get_ports clk]
create_clock -name axi_clk -period 23.528 -waveform {0.0 11.764} [get_ports axi_clk]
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
# Hold scan mode off, so that the reset synchronizers drive the reset trees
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
set outside_axi [at_mean_arrival axi_clk]

# ADC bus
set_input_delay {*}$outside -max 4.7 [get_ports adc_data*]
set_input_delay {*}$outside -min 0.0 [get_ports adc_data*]

# Result stream
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 5.3 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 5.3 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Laser control
set_output_delay {*}$outside -max 6.4 [get_ports laser_*]
set_output_delay {*}$outside -min 0.0 [get_ports laser_*]

# Interrupt
set_output_delay {*}$outside -max 5.3 [get_ports irq]
set_output_delay {*}$outside -min 0.0 [get_ports irq]

# Memory test and scan ports
set test_inputs [get_ports {mbist_addr* mbist_din* mbist_bm* mbist_men mbist_wen mbist_ren mbist_en* mbist_sel* scan_in*}]
set test_outputs [get_ports {mbist_dout* scan_out*}]
set_input_delay {*}$outside -max 3.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.0 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$outside_axi -max 11.8 $axi_inputs
set_input_delay {*}$outside_axi -min 0.0 $axi_inputs
set_output_delay {*}$outside_axi -max 11.8 $axi_outputs
set_output_delay {*}$outside_axi -min 0.0 $axi_outputs

# Reset pins
# Both reset pins are asynchronous and reach only the first stage of their own synchronizer. They get a zero
# arrival on their clock with no reference pin, since the bound below ignores clock latency and must count from
# the pin rather than from the tree's mean arrival.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
# Bound the pin-to-synchronizer delay to under half a clk period, so that either edge of a reset is sampled at most one
# cycle late, which the minimum reset lengths allow for
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n axi_rst_n}]
# Drop hold on the reset pins, which change at any time and are resolved by the synchronizer
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
